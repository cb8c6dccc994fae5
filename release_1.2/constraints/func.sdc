source [file join [file dirname [info script]] .. .. constraints func.sdc]
source [file join [file dirname [info script]] outputs.sdc]
