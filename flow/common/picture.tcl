read_db $::env(PICTURE_DB)

# Three and a half microns a pixel keeps a whole lane under 200 kB. Rows and supply nets
# are hidden, so that the placed cells show.
save_image -resolution 3.5 \
    -display_option {Rows/CoreSite false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
