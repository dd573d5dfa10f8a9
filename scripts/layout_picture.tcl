# doc/layout.png is written by this script from the final database
read_db $::env(LAYOUT_ODB)
set ::view_png $::env(PICTURE)
gui::show "source [file join [file dirname [file normalize [info script]]] layout_view.tcl]" false
