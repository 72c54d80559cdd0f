# picture of a database for the run records: PICTURE_DB in, PICTURE_PNG out
read_db $::env(PICTURE_DB)
gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
