read_db $::env(FLOW_DIR)/7_detail_place.odb
save_image -width 2000 $::env(FLOW_DIR)/layout.png
