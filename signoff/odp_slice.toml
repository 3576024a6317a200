include = "signoff/odp_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/odp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/odp_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# level synchronizers: gray pointers, activity toggles, release flops, handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_output_port.u_fifo.rd_gray", "u_output_port.u_fifo.wr_gray", "u_read_port.u_fifo.rd_gray", "u_read_port.u_fifo.wr_gray", "u_write_port.u_fifo.rd_gray", "u_write_port.u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pclk_activity.activity", "u_mclk_activity.activity"]
reason = "activity flops sampled by the OCLK monitors, each level held four cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_pclk_reset.release_q", "u_mclk_reset.release_q", "pclk_error_q"]
reason = "ready and error levels of a far domain, static between resets and events"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_handshake.request_toggle", "u_register_handshake.answer_toggle"]
reason = "toggle handshake between RCLK and PCLK; the busy flag holds the payload while a toggle is in flight"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_path.u_fetch.restart_frame"]
reason = "Gray-coded count of the frame that a restarting rd_first goes to, one bit changing at the start of a frame's last input line or at the frame start that ends a cut frame"

# port resets reach only reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pclk_rst_n", "oclk_rst_n", "mclk_rst_n", "rclk_rst_n"]
reason = "asynchronous reset ports, asserted asynchronously and released through a reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_frame_capture.request", "u_mclk_lost_capture.request", "u_pclk_lost_capture.request", "u_pclk_loss_capture.capture", "u_mclk_reset.release_q", "u_oclk_reset.release_q", "u_pclk_reset.release_q", "u_output_port.ready", "u_read_port.ready", "u_register_handshake.pclk_up", "u_register_handshake.rclk_up"]
reason = "a far domain's reset or an event request asserts a reset synchronizer asynchronously; release is synchronous to the near clock"

# words held stable while a synchronized pointer or toggle qualifies them
[[crossing]]
scheme = "qualified"
from = ["u_output_port.u_fifo.words", "u_read_port.u_fifo.words", "u_write_port.u_fifo.words"]
reason = "FIFO words, read only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_handshake.payload_addr", "u_register_handshake.payload_write", "u_register_handshake.payload_wdata", "u_register_handshake.rdata", "u_register_handshake.err"]
reason = "handshake payload and answer, held by the busy flag and taken after the toggle has passed its synchronizer"

# event capture: asynchronous set of the capture flop and asynchronous clear of the request
[[crossing]]
scheme = "other"
from = ["u_pclk_loss_capture.request", "u_mclk_loss_capture.request", "u_pclk_restart_capture.request", "u_mclk_restart_capture.request"]
to = ["u_pclk_loss_capture.capture", "u_mclk_loss_capture.capture", "u_pclk_restart_capture.capture", "u_mclk_restart_capture.capture"]
reason = "event capture: the request sets the capture flop asynchronously so that the event acts while the destination clock is stopped; the capture flop then passes a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_pclk_loss_capture.ack_sync", "u_mclk_loss_capture.ack_sync", "u_pclk_lost_capture.ack_sync", "u_mclk_lost_capture.ack_sync", "u_pclk_restart_capture.ack_sync", "u_mclk_restart_capture.ack_sync", "u_frame_capture.ack_sync"]
to = ["u_pclk_loss_capture.request", "u_mclk_loss_capture.request", "u_pclk_lost_capture.request", "u_mclk_lost_capture.request", "u_pclk_restart_capture.request", "u_mclk_restart_capture.request", "u_frame_capture.request"]
reason = "event capture: the synchronized acknowledge clears the request asynchronously, so the request also clears with the source clock stopped"
