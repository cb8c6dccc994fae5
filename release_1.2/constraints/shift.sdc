source [file join [file dirname [info script]] .. .. constraints shift.sdc]
source [file join [file dirname [info script]] outputs.sdc]
