source [file join [file dirname [info script]] ../../flow/civet_drp/outline.tcl]
set ::top_aspect 1.34
