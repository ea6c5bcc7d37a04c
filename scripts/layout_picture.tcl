# Layout picture of a level

# Draw the database without the supply nets
read_db $::env(ODB)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution $::env(RES) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
