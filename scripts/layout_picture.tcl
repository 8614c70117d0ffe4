# Layout picture of a database

read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
