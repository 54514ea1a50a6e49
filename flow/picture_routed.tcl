# Picture of the routed design for the documents

read_db $::env(BUILD_DIR)/final/$::env(DESIGN).odb
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 800 runs/$::env(DESIGN)_$::env(REVISION)_routed.png
