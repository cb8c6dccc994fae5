source [file join [file dirname [info script]] .. .. constraints capture.sdc]
source [file join [file dirname [info script]] outputs.sdc]
