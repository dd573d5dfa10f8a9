# doc/layout.png is written by this script from the placed database
read_db $::env(PLACED_ODB)
set ::view_png $::env(PICTURE)
gui::show "source [file join [file dirname [file normalize [info script]]] layout_view.tcl]" false
