# revision 2 (restart status), read by eco/eco_config.py after the base's configuration

# Event capture of the restart status: the request (PCLK or MCLK) sets the capture flop (RCLK), and the
# synchronized acknowledge clears the request. The capture flop then passes a two-flop synchronizer. As for
# the loss captures, the set and the clear act with the other clock stopped. The flops go by the nets that
# the change names, since the spare cells that carry them depend on which pins are free.
[[crossing]]
scheme = "other"
from = ["u_pclk_restart_capture.request_n", "u_mclk_restart_capture.request_n"]
to = ["u_pclk_restart_capture.capture", "u_mclk_restart_capture.capture"]
reason = "restart event capture: the request sets the capture flop asynchronously, so the release is caught while RCLK is stopped"

[[crossing]]
scheme = "other"
from = ["u_pclk_restart_capture.ack_sync", "u_mclk_restart_capture.ack_sync"]
to = ["u_pclk_restart_capture.request_n", "u_mclk_restart_capture.request_n"]
reason = "restart event capture: the synchronized acknowledge clears the request asynchronously, so the request also clears with its clock stopped"

# a metal-only change adds, moves, resizes and removes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Every cell, fill included, stays where the base has it, so the base layers and placement hold, and the
# pins, their order and the outline with them. The netlist and the clock trees' sinks are what the change
# edits, so neither is kept. Every metal and via layer is held except on the nets that the change names.
[frozen]
start = "@BASE@"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
