include = "signoff/plumbago_eq.limits.toml"
name = "plumbago_eq-pads_even"
design = "design.json"
patience = 4

[files]
synth = "build/plumbago_eq/synth.v"
odb = "build/plumbago_eq/final.odb"
gds = "build/plumbago_eq/final.gds"

# release 1.1's die, rows, pins, SRAMs and grid on M8 and M9, written from R8d by flow/write_frozen_start.py
# (make frozen-start)
[frozen]
start = "signoff/plumbago_eq_start.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 2.0 rebuilds the base layers under release 1.1's abstract, so the top keeps its LEF, pin order and bump pads on the M9 straps"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional use, where they follow the first and last flops of each chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# every port at the tester's 100 MHz in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and the chains are stitched by location after global placement"

# test mode passes the reset ports through the bypassed synchronizers, so shift mode takes its own entry
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "scan_mode selects the reset ports around the two-stage reset synchronizers during scan shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through eq_reset_sync in their own domain"

# feed points under the bump pads of the even columns only (0, 2, 4, 6, 8, counted from the west),
# written by signoff/pad_columns.py from the pad table of make power-sources
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 17.770, 2.088],
  ["M9", 17.770, 6.088],
  ["M9", 17.770, 10.088],
  ["M9", 17.770, 14.088],
  ["M9", 12.376, 2.088],
  ["M9", 12.376, 6.088],
  ["M9", 12.376, 10.088],
  ["M9", 12.376, 14.088],
  ["M9", 6.232, 2.088],
  ["M9", 6.232, 6.088],
  ["M9", 6.232, 10.088],
  ["M9", 6.232, 14.088],
  ["M9", 17.770, 48.360],
  ["M9", 17.770, 52.360],
  ["M9", 17.770, 56.360],
  ["M9", 17.770, 60.360],
  ["M9", 12.376, 48.360],
  ["M9", 12.376, 52.360],
  ["M9", 12.376, 56.360],
  ["M9", 12.376, 60.360],
  ["M9", 6.232, 48.360],
  ["M9", 6.232, 52.360],
  ["M9", 6.232, 56.360],
  ["M9", 6.232, 60.360],
  ["M9", 17.770, 94.632],
  ["M9", 17.770, 98.632],
  ["M9", 17.770, 102.632],
  ["M9", 17.770, 106.632],
  ["M9", 12.376, 94.632],
  ["M9", 12.376, 98.632],
  ["M9", 12.376, 102.632],
  ["M9", 12.376, 106.632],
  ["M9", 6.232, 94.632],
  ["M9", 6.232, 98.632],
  ["M9", 6.232, 102.632],
  ["M9", 6.232, 106.632],
  ["M9", 17.770, 140.904],
  ["M9", 17.770, 144.904],
  ["M9", 17.770, 148.904],
  ["M9", 17.770, 152.904],
  ["M9", 12.376, 140.904],
  ["M9", 12.376, 144.904],
  ["M9", 12.376, 148.904],
  ["M9", 12.376, 152.904],
  ["M9", 6.232, 140.904],
  ["M9", 6.232, 144.904],
  ["M9", 6.232, 148.904],
  ["M9", 6.232, 152.904],
  ["M9", 67.672, 2.088],
  ["M9", 67.672, 6.088],
  ["M9", 67.672, 10.088],
  ["M9", 67.672, 14.088],
  ["M9", 61.528, 2.088],
  ["M9", 61.528, 6.088],
  ["M9", 61.528, 10.088],
  ["M9", 61.528, 14.088],
  ["M9", 67.672, 48.360],
  ["M9", 67.672, 52.360],
  ["M9", 67.672, 56.360],
  ["M9", 67.672, 60.360],
  ["M9", 61.528, 48.360],
  ["M9", 61.528, 52.360],
  ["M9", 61.528, 56.360],
  ["M9", 61.528, 60.360],
  ["M9", 67.672, 94.632],
  ["M9", 67.672, 98.632],
  ["M9", 67.672, 102.632],
  ["M9", 67.672, 106.632],
  ["M9", 61.528, 94.632],
  ["M9", 61.528, 98.632],
  ["M9", 61.528, 102.632],
  ["M9", 61.528, 106.632],
  ["M9", 67.672, 140.904],
  ["M9", 67.672, 144.904],
  ["M9", 67.672, 148.904],
  ["M9", 67.672, 152.904],
  ["M9", 61.528, 140.904],
  ["M9", 61.528, 144.904],
  ["M9", 61.528, 148.904],
  ["M9", 61.528, 152.904],
  ["M9", 122.968, 2.088],
  ["M9", 122.968, 6.088],
  ["M9", 122.968, 10.088],
  ["M9", 122.968, 14.088],
  ["M9", 116.824, 2.088],
  ["M9", 116.824, 6.088],
  ["M9", 116.824, 10.088],
  ["M9", 116.824, 14.088],
  ["M9", 122.968, 48.360],
  ["M9", 122.968, 52.360],
  ["M9", 122.968, 56.360],
  ["M9", 122.968, 60.360],
  ["M9", 116.824, 48.360],
  ["M9", 116.824, 52.360],
  ["M9", 116.824, 56.360],
  ["M9", 116.824, 60.360],
  ["M9", 122.968, 94.632],
  ["M9", 122.968, 98.632],
  ["M9", 122.968, 102.632],
  ["M9", 122.968, 106.632],
  ["M9", 116.824, 94.632],
  ["M9", 116.824, 98.632],
  ["M9", 116.824, 102.632],
  ["M9", 116.824, 106.632],
  ["M9", 122.968, 140.904],
  ["M9", 122.968, 144.904],
  ["M9", 122.968, 148.904],
  ["M9", 122.968, 152.904],
  ["M9", 116.824, 140.904],
  ["M9", 116.824, 144.904],
  ["M9", 116.824, 148.904],
  ["M9", 116.824, 152.904],
  ["M9", 178.264, 2.088],
  ["M9", 178.264, 6.088],
  ["M9", 178.264, 10.088],
  ["M9", 178.264, 14.088],
  ["M9", 172.120, 2.088],
  ["M9", 172.120, 6.088],
  ["M9", 172.120, 10.088],
  ["M9", 172.120, 14.088],
  ["M9", 166.646, 2.088],
  ["M9", 166.646, 6.088],
  ["M9", 166.646, 10.088],
  ["M9", 166.646, 14.088],
  ["M9", 178.264, 48.360],
  ["M9", 178.264, 52.360],
  ["M9", 178.264, 56.360],
  ["M9", 178.264, 60.360],
  ["M9", 172.120, 48.360],
  ["M9", 172.120, 52.360],
  ["M9", 172.120, 56.360],
  ["M9", 172.120, 60.360],
  ["M9", 166.646, 48.360],
  ["M9", 166.646, 52.360],
  ["M9", 166.646, 56.360],
  ["M9", 166.646, 60.360],
  ["M9", 178.264, 94.632],
  ["M9", 178.264, 98.632],
  ["M9", 178.264, 102.632],
  ["M9", 178.264, 106.632],
  ["M9", 172.120, 94.632],
  ["M9", 172.120, 98.632],
  ["M9", 172.120, 102.632],
  ["M9", 172.120, 106.632],
  ["M9", 166.646, 94.632],
  ["M9", 166.646, 98.632],
  ["M9", 166.646, 102.632],
  ["M9", 166.646, 106.632],
  ["M9", 178.264, 140.904],
  ["M9", 178.264, 144.904],
  ["M9", 178.264, 148.904],
  ["M9", 178.264, 152.904],
  ["M9", 172.120, 140.904],
  ["M9", 172.120, 144.904],
  ["M9", 172.120, 148.904],
  ["M9", 172.120, 152.904],
  ["M9", 166.646, 140.904],
  ["M9", 166.646, 144.904],
  ["M9", 166.646, 148.904],
  ["M9", 166.646, 152.904],
  ["M9", 233.560, 2.088],
  ["M9", 233.560, 6.088],
  ["M9", 233.560, 10.088],
  ["M9", 233.560, 14.088],
  ["M9", 227.416, 2.088],
  ["M9", 227.416, 6.088],
  ["M9", 227.416, 10.088],
  ["M9", 227.416, 14.088],
  ["M9", 221.510, 2.088],
  ["M9", 221.510, 6.088],
  ["M9", 221.510, 10.088],
  ["M9", 221.510, 14.088],
  ["M9", 233.560, 48.360],
  ["M9", 233.560, 52.360],
  ["M9", 233.560, 56.360],
  ["M9", 233.560, 60.360],
  ["M9", 227.416, 48.360],
  ["M9", 227.416, 52.360],
  ["M9", 227.416, 56.360],
  ["M9", 227.416, 60.360],
  ["M9", 221.510, 48.360],
  ["M9", 221.510, 52.360],
  ["M9", 221.510, 56.360],
  ["M9", 221.510, 60.360],
  ["M9", 233.560, 94.632],
  ["M9", 233.560, 98.632],
  ["M9", 233.560, 102.632],
  ["M9", 233.560, 106.632],
  ["M9", 227.416, 94.632],
  ["M9", 227.416, 98.632],
  ["M9", 227.416, 102.632],
  ["M9", 227.416, 106.632],
  ["M9", 221.510, 94.632],
  ["M9", 221.510, 98.632],
  ["M9", 221.510, 102.632],
  ["M9", 221.510, 106.632],
  ["M9", 233.560, 140.904],
  ["M9", 233.560, 144.904],
  ["M9", 233.560, 148.904],
  ["M9", 233.560, 152.904],
  ["M9", 227.416, 140.904],
  ["M9", 227.416, 144.904],
  ["M9", 227.416, 148.904],
  ["M9", 227.416, 152.904],
  ["M9", 221.510, 140.904],
  ["M9", 221.510, 144.904],
  ["M9", 221.510, 148.904],
  ["M9", 221.510, 152.904],
]
sources.VSS = [
  ["M9", 15.448, 25.224],
  ["M9", 15.448, 29.224],
  ["M9", 15.448, 33.224],
  ["M9", 15.448, 37.224],
  ["M9", 9.304, 25.224],
  ["M9", 9.304, 29.224],
  ["M9", 9.304, 33.224],
  ["M9", 9.304, 37.224],
  ["M9", 3.590, 25.224],
  ["M9", 3.590, 29.224],
  ["M9", 3.590, 33.224],
  ["M9", 3.590, 37.224],
  ["M9", 15.448, 71.496],
  ["M9", 15.448, 75.496],
  ["M9", 15.448, 79.496],
  ["M9", 15.448, 83.496],
  ["M9", 9.304, 71.496],
  ["M9", 9.304, 75.496],
  ["M9", 9.304, 79.496],
  ["M9", 9.304, 83.496],
  ["M9", 3.590, 71.496],
  ["M9", 3.590, 75.496],
  ["M9", 3.590, 79.496],
  ["M9", 3.590, 83.496],
  ["M9", 15.448, 117.768],
  ["M9", 15.448, 121.768],
  ["M9", 15.448, 125.768],
  ["M9", 15.448, 129.768],
  ["M9", 9.304, 117.768],
  ["M9", 9.304, 121.768],
  ["M9", 9.304, 125.768],
  ["M9", 9.304, 129.768],
  ["M9", 3.590, 117.768],
  ["M9", 3.590, 121.768],
  ["M9", 3.590, 125.768],
  ["M9", 3.590, 129.768],
  ["M9", 15.448, 164.040],
  ["M9", 15.448, 168.040],
  ["M9", 15.448, 172.040],
  ["M9", 15.448, 176.040],
  ["M9", 9.304, 164.040],
  ["M9", 9.304, 168.040],
  ["M9", 9.304, 172.040],
  ["M9", 9.304, 176.040],
  ["M9", 3.590, 164.040],
  ["M9", 3.590, 168.040],
  ["M9", 3.590, 172.040],
  ["M9", 3.590, 176.040],
  ["M9", 70.744, 25.224],
  ["M9", 70.744, 29.224],
  ["M9", 70.744, 33.224],
  ["M9", 70.744, 37.224],
  ["M9", 64.600, 25.224],
  ["M9", 64.600, 29.224],
  ["M9", 64.600, 33.224],
  ["M9", 64.600, 37.224],
  ["M9", 58.456, 25.224],
  ["M9", 58.456, 29.224],
  ["M9", 58.456, 33.224],
  ["M9", 58.456, 37.224],
  ["M9", 70.744, 71.496],
  ["M9", 70.744, 75.496],
  ["M9", 70.744, 79.496],
  ["M9", 70.744, 83.496],
  ["M9", 64.600, 71.496],
  ["M9", 64.600, 75.496],
  ["M9", 64.600, 79.496],
  ["M9", 64.600, 83.496],
  ["M9", 58.456, 71.496],
  ["M9", 58.456, 75.496],
  ["M9", 58.456, 79.496],
  ["M9", 58.456, 83.496],
  ["M9", 70.744, 117.768],
  ["M9", 70.744, 121.768],
  ["M9", 70.744, 125.768],
  ["M9", 70.744, 129.768],
  ["M9", 64.600, 117.768],
  ["M9", 64.600, 121.768],
  ["M9", 64.600, 125.768],
  ["M9", 64.600, 129.768],
  ["M9", 58.456, 117.768],
  ["M9", 58.456, 121.768],
  ["M9", 58.456, 125.768],
  ["M9", 58.456, 129.768],
  ["M9", 70.744, 164.040],
  ["M9", 70.744, 168.040],
  ["M9", 70.744, 172.040],
  ["M9", 70.744, 176.040],
  ["M9", 64.600, 164.040],
  ["M9", 64.600, 168.040],
  ["M9", 64.600, 172.040],
  ["M9", 64.600, 176.040],
  ["M9", 58.456, 164.040],
  ["M9", 58.456, 168.040],
  ["M9", 58.456, 172.040],
  ["M9", 58.456, 176.040],
  ["M9", 125.962, 25.224],
  ["M9", 125.962, 29.224],
  ["M9", 125.962, 33.224],
  ["M9", 125.962, 37.224],
  ["M9", 119.896, 25.224],
  ["M9", 119.896, 29.224],
  ["M9", 119.896, 33.224],
  ["M9", 119.896, 37.224],
  ["M9", 113.752, 25.224],
  ["M9", 113.752, 29.224],
  ["M9", 113.752, 33.224],
  ["M9", 113.752, 37.224],
  ["M9", 125.962, 71.496],
  ["M9", 125.962, 75.496],
  ["M9", 125.962, 79.496],
  ["M9", 125.962, 83.496],
  ["M9", 119.896, 71.496],
  ["M9", 119.896, 75.496],
  ["M9", 119.896, 79.496],
  ["M9", 119.896, 83.496],
  ["M9", 113.752, 71.496],
  ["M9", 113.752, 75.496],
  ["M9", 113.752, 79.496],
  ["M9", 113.752, 83.496],
  ["M9", 125.962, 117.768],
  ["M9", 125.962, 121.768],
  ["M9", 125.962, 125.768],
  ["M9", 125.962, 129.768],
  ["M9", 119.896, 117.768],
  ["M9", 119.896, 121.768],
  ["M9", 119.896, 125.768],
  ["M9", 119.896, 129.768],
  ["M9", 113.752, 117.768],
  ["M9", 113.752, 121.768],
  ["M9", 113.752, 125.768],
  ["M9", 113.752, 129.768],
  ["M9", 125.962, 164.040],
  ["M9", 125.962, 168.040],
  ["M9", 125.962, 172.040],
  ["M9", 125.962, 176.040],
  ["M9", 119.896, 164.040],
  ["M9", 119.896, 168.040],
  ["M9", 119.896, 172.040],
  ["M9", 119.896, 176.040],
  ["M9", 113.752, 164.040],
  ["M9", 113.752, 168.040],
  ["M9", 113.752, 172.040],
  ["M9", 113.752, 176.040],
  ["M9", 180.826, 25.224],
  ["M9", 180.826, 29.224],
  ["M9", 180.826, 33.224],
  ["M9", 180.826, 37.224],
  ["M9", 175.192, 25.224],
  ["M9", 175.192, 29.224],
  ["M9", 175.192, 33.224],
  ["M9", 175.192, 37.224],
  ["M9", 169.048, 25.224],
  ["M9", 169.048, 29.224],
  ["M9", 169.048, 33.224],
  ["M9", 169.048, 37.224],
  ["M9", 180.826, 71.496],
  ["M9", 180.826, 75.496],
  ["M9", 180.826, 79.496],
  ["M9", 180.826, 83.496],
  ["M9", 175.192, 71.496],
  ["M9", 175.192, 75.496],
  ["M9", 175.192, 79.496],
  ["M9", 175.192, 83.496],
  ["M9", 169.048, 71.496],
  ["M9", 169.048, 75.496],
  ["M9", 169.048, 79.496],
  ["M9", 169.048, 83.496],
  ["M9", 180.826, 117.768],
  ["M9", 180.826, 121.768],
  ["M9", 180.826, 125.768],
  ["M9", 180.826, 129.768],
  ["M9", 175.192, 117.768],
  ["M9", 175.192, 121.768],
  ["M9", 175.192, 125.768],
  ["M9", 175.192, 129.768],
  ["M9", 169.048, 117.768],
  ["M9", 169.048, 121.768],
  ["M9", 169.048, 125.768],
  ["M9", 169.048, 129.768],
  ["M9", 180.826, 164.040],
  ["M9", 180.826, 168.040],
  ["M9", 180.826, 172.040],
  ["M9", 180.826, 176.040],
  ["M9", 175.192, 164.040],
  ["M9", 175.192, 168.040],
  ["M9", 175.192, 172.040],
  ["M9", 175.192, 176.040],
  ["M9", 169.048, 164.040],
  ["M9", 169.048, 168.040],
  ["M9", 169.048, 172.040],
  ["M9", 169.048, 176.040],
  ["M9", 230.488, 25.224],
  ["M9", 230.488, 29.224],
  ["M9", 230.488, 33.224],
  ["M9", 230.488, 37.224],
  ["M9", 224.344, 25.224],
  ["M9", 224.344, 29.224],
  ["M9", 224.344, 33.224],
  ["M9", 224.344, 37.224],
  ["M9", 230.488, 71.496],
  ["M9", 230.488, 75.496],
  ["M9", 230.488, 79.496],
  ["M9", 230.488, 83.496],
  ["M9", 224.344, 71.496],
  ["M9", 224.344, 75.496],
  ["M9", 224.344, 79.496],
  ["M9", 224.344, 83.496],
  ["M9", 230.488, 117.768],
  ["M9", 230.488, 121.768],
  ["M9", 230.488, 125.768],
  ["M9", 230.488, 129.768],
  ["M9", 224.344, 117.768],
  ["M9", 224.344, 121.768],
  ["M9", 224.344, 125.768],
  ["M9", 224.344, 129.768],
  ["M9", 230.488, 164.040],
  ["M9", 230.488, 168.040],
  ["M9", 230.488, 172.040],
  ["M9", 230.488, 176.040],
  ["M9", 224.344, 164.040],
  ["M9", 224.344, 168.040],
  ["M9", 224.344, 172.040],
  ["M9", 224.344, 176.040],
]

[[crossing]]
scheme = "synchroniser"
from = ["core_cfg.cfg_needed", "core_cfg.cmd_ack", "core_cfg.core_hold", "core_cfg.sts_req", "core_rst", "regs.cmd_req", "regs.sts_ack"]
modes = ["func"]
reason = "request, acknowledge and status levels of the four-phase handshakes, each into an eq_sync2 of the other domain"

[[crossing]]
scheme = "reset"
from = ["fabric_reset_sync.synced"]
modes = ["func"]
reason = "the fabric domain's synchronized reset, seen by the core side through its own eq_sync2"

[[crossing]]
scheme = "qualified"
from = ["regs.cmd_type", "regs.cmd_enable", "regs.cmd_mod", "regs.cmd_thresh", "regs.cmd_epoch", "regs.cmd_bank", "regs.cmd_addr", "regs.cmd_word"]
modes = ["func"]
reason = "command data is held from a fabric cycle before the request rises until the acknowledge returns, and the core takes it under its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_cfg.sts_events", "core_cfg.sts_pending", "core_cfg.sts_bank", "core_cfg.sts_epoch",
  "core_cfg.sts_variance", "core_cfg.sts_set", "core_cfg.sts_pass", "core_cfg.sts_count"]
modes = ["func"]
reason = "the status word has no reset and is loaded only as a report starts, with the request and the synchronized acknowledge low, so it is held from request to acknowledge; a core reset drops the request and leaves the word, and the next report starts at least 11 core cycles after core_rst_n falls, which with core_clk at most 5 times as fast as fabric_clk (specification, Clocks, resets and modes) is after the fabric side has taken the word at the second edge after its first synchronizer stage took the request"

[[crossing]]
scheme = "qualified"
from = ["core_cfg.cmd_error"]
modes = ["func"]
reason = "the command result is set when the core takes a command and kept until it takes the next, which without a reset needs a new request after the acknowledge has fallen; a core reset clears the acknowledge but not the result, and the core takes a request again, the same one if it is still high, at least 11 core cycles after core_rst_n falls, which with core_clk at most 5 times as fast as fabric_clk (specification, Clocks, resets and modes) is after the fabric side has taken the result at the second edge after its first synchronizer stage took the acknowledge"

# release 2.0 bound on standard-cell power, averaged by sign-off over the whole workload run at SS
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 25.0

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and this slave answers both alike"
