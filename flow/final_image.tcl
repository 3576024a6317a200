read_db $::env(FLOW_DIR)/final.odb
save_image -width 2000 $::env(FLOW_DIR)/final.png
