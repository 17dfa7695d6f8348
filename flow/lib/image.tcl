# KLayout draws the picture from a DEF, since the OpenROAD GUI saves no image without a display.
read_db $::env(IMAGE_ODB)
write_def $::env(IMAGE_DEF)
