# layout picture of a database for the run records: ODB=... PNG=... openroad -no_init -exit scripts/layout_picture.tcl
set ::env(QT_QPA_PLATFORM) offscreen
read_db $::env(ODB)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
