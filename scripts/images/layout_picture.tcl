# Layout picture of a database: IMG_ODB=... IMG_OUT=....png QT_QPA_PLATFORM=offscreen openroad -no_init -exit layout_picture.tcl
read_db $::env(IMG_ODB)
gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
