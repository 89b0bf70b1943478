# Layout picture of one database, without the supply nets
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PICTURE_DB)
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
