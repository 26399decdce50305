include = "signoff/plumbago_eq.limits.toml"
name = "plumbago_eq-pads_odd"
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

# feed points under the bump pads of the odd columns only (1, 3, 5, 7, 9, counted from the west),
# written by signoff/pad_columns.py from the pad table of make power-sources
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 43.096, 25.224],
  ["M9", 43.096, 29.224],
  ["M9", 43.096, 33.224],
  ["M9", 43.096, 37.224],
  ["M9", 36.952, 25.224],
  ["M9", 36.952, 29.224],
  ["M9", 36.952, 33.224],
  ["M9", 36.952, 37.224],
  ["M9", 31.022, 25.224],
  ["M9", 31.022, 29.224],
  ["M9", 31.022, 33.224],
  ["M9", 31.022, 37.224],
  ["M9", 43.096, 71.496],
  ["M9", 43.096, 75.496],
  ["M9", 43.096, 79.496],
  ["M9", 43.096, 83.496],
  ["M9", 36.952, 71.496],
  ["M9", 36.952, 75.496],
  ["M9", 36.952, 79.496],
  ["M9", 36.952, 83.496],
  ["M9", 31.022, 71.496],
  ["M9", 31.022, 75.496],
  ["M9", 31.022, 79.496],
  ["M9", 31.022, 83.496],
  ["M9", 43.096, 117.768],
  ["M9", 43.096, 121.768],
  ["M9", 43.096, 125.768],
  ["M9", 43.096, 129.768],
  ["M9", 36.952, 117.768],
  ["M9", 36.952, 121.768],
  ["M9", 36.952, 125.768],
  ["M9", 36.952, 129.768],
  ["M9", 31.022, 117.768],
  ["M9", 31.022, 121.768],
  ["M9", 31.022, 125.768],
  ["M9", 31.022, 129.768],
  ["M9", 43.096, 164.040],
  ["M9", 43.096, 168.040],
  ["M9", 43.096, 172.040],
  ["M9", 43.096, 176.040],
  ["M9", 36.952, 164.040],
  ["M9", 36.952, 168.040],
  ["M9", 36.952, 172.040],
  ["M9", 36.952, 176.040],
  ["M9", 31.022, 164.040],
  ["M9", 31.022, 168.040],
  ["M9", 31.022, 172.040],
  ["M9", 31.022, 176.040],
  ["M9", 98.392, 25.224],
  ["M9", 98.392, 29.224],
  ["M9", 98.392, 33.224],
  ["M9", 98.392, 37.224],
  ["M9", 92.248, 25.224],
  ["M9", 92.248, 29.224],
  ["M9", 92.248, 33.224],
  ["M9", 92.248, 37.224],
  ["M9", 86.104, 25.224],
  ["M9", 86.104, 29.224],
  ["M9", 86.104, 33.224],
  ["M9", 86.104, 37.224],
  ["M9", 98.392, 71.496],
  ["M9", 98.392, 75.496],
  ["M9", 98.392, 79.496],
  ["M9", 98.392, 83.496],
  ["M9", 92.248, 71.496],
  ["M9", 92.248, 75.496],
  ["M9", 92.248, 79.496],
  ["M9", 92.248, 83.496],
  ["M9", 86.104, 71.496],
  ["M9", 86.104, 75.496],
  ["M9", 86.104, 79.496],
  ["M9", 86.104, 83.496],
  ["M9", 98.392, 117.768],
  ["M9", 98.392, 121.768],
  ["M9", 98.392, 125.768],
  ["M9", 98.392, 129.768],
  ["M9", 92.248, 117.768],
  ["M9", 92.248, 121.768],
  ["M9", 92.248, 125.768],
  ["M9", 92.248, 129.768],
  ["M9", 86.104, 117.768],
  ["M9", 86.104, 121.768],
  ["M9", 86.104, 125.768],
  ["M9", 86.104, 129.768],
  ["M9", 98.392, 164.040],
  ["M9", 98.392, 168.040],
  ["M9", 98.392, 172.040],
  ["M9", 98.392, 176.040],
  ["M9", 92.248, 164.040],
  ["M9", 92.248, 168.040],
  ["M9", 92.248, 172.040],
  ["M9", 92.248, 176.040],
  ["M9", 86.104, 164.040],
  ["M9", 86.104, 168.040],
  ["M9", 86.104, 172.040],
  ["M9", 86.104, 176.040],
  ["M9", 153.394, 25.224],
  ["M9", 153.394, 29.224],
  ["M9", 153.394, 33.224],
  ["M9", 153.394, 37.224],
  ["M9", 147.544, 25.224],
  ["M9", 147.544, 29.224],
  ["M9", 147.544, 33.224],
  ["M9", 147.544, 37.224],
  ["M9", 141.400, 25.224],
  ["M9", 141.400, 29.224],
  ["M9", 141.400, 33.224],
  ["M9", 141.400, 37.224],
  ["M9", 153.394, 71.496],
  ["M9", 153.394, 75.496],
  ["M9", 153.394, 79.496],
  ["M9", 153.394, 83.496],
  ["M9", 147.544, 71.496],
  ["M9", 147.544, 75.496],
  ["M9", 147.544, 79.496],
  ["M9", 147.544, 83.496],
  ["M9", 141.400, 71.496],
  ["M9", 141.400, 75.496],
  ["M9", 141.400, 79.496],
  ["M9", 141.400, 83.496],
  ["M9", 153.394, 117.768],
  ["M9", 153.394, 121.768],
  ["M9", 153.394, 125.768],
  ["M9", 153.394, 129.768],
  ["M9", 147.544, 117.768],
  ["M9", 147.544, 121.768],
  ["M9", 147.544, 125.768],
  ["M9", 147.544, 129.768],
  ["M9", 141.400, 117.768],
  ["M9", 141.400, 121.768],
  ["M9", 141.400, 125.768],
  ["M9", 141.400, 129.768],
  ["M9", 153.394, 164.040],
  ["M9", 153.394, 168.040],
  ["M9", 153.394, 172.040],
  ["M9", 153.394, 176.040],
  ["M9", 147.544, 164.040],
  ["M9", 147.544, 168.040],
  ["M9", 147.544, 172.040],
  ["M9", 147.544, 176.040],
  ["M9", 141.400, 164.040],
  ["M9", 141.400, 168.040],
  ["M9", 141.400, 172.040],
  ["M9", 141.400, 176.040],
  ["M9", 208.258, 25.224],
  ["M9", 208.258, 29.224],
  ["M9", 208.258, 33.224],
  ["M9", 208.258, 37.224],
  ["M9", 202.840, 25.224],
  ["M9", 202.840, 29.224],
  ["M9", 202.840, 33.224],
  ["M9", 202.840, 37.224],
  ["M9", 196.696, 25.224],
  ["M9", 196.696, 29.224],
  ["M9", 196.696, 33.224],
  ["M9", 196.696, 37.224],
  ["M9", 208.258, 71.496],
  ["M9", 208.258, 75.496],
  ["M9", 208.258, 79.496],
  ["M9", 208.258, 83.496],
  ["M9", 202.840, 71.496],
  ["M9", 202.840, 75.496],
  ["M9", 202.840, 79.496],
  ["M9", 202.840, 83.496],
  ["M9", 196.696, 71.496],
  ["M9", 196.696, 75.496],
  ["M9", 196.696, 79.496],
  ["M9", 196.696, 83.496],
  ["M9", 208.258, 117.768],
  ["M9", 208.258, 121.768],
  ["M9", 208.258, 125.768],
  ["M9", 208.258, 129.768],
  ["M9", 202.840, 117.768],
  ["M9", 202.840, 121.768],
  ["M9", 202.840, 125.768],
  ["M9", 202.840, 129.768],
  ["M9", 196.696, 117.768],
  ["M9", 196.696, 121.768],
  ["M9", 196.696, 125.768],
  ["M9", 196.696, 129.768],
  ["M9", 208.258, 164.040],
  ["M9", 208.258, 168.040],
  ["M9", 208.258, 172.040],
  ["M9", 208.258, 176.040],
  ["M9", 202.840, 164.040],
  ["M9", 202.840, 168.040],
  ["M9", 202.840, 172.040],
  ["M9", 202.840, 176.040],
  ["M9", 196.696, 164.040],
  ["M9", 196.696, 168.040],
  ["M9", 196.696, 172.040],
  ["M9", 196.696, 176.040],
  ["M9", 258.136, 25.224],
  ["M9", 258.136, 29.224],
  ["M9", 258.136, 33.224],
  ["M9", 258.136, 37.224],
  ["M9", 251.992, 25.224],
  ["M9", 251.992, 29.224],
  ["M9", 251.992, 33.224],
  ["M9", 251.992, 37.224],
  ["M9", 258.136, 71.496],
  ["M9", 258.136, 75.496],
  ["M9", 258.136, 79.496],
  ["M9", 258.136, 83.496],
  ["M9", 251.992, 71.496],
  ["M9", 251.992, 75.496],
  ["M9", 251.992, 79.496],
  ["M9", 251.992, 83.496],
  ["M9", 258.136, 117.768],
  ["M9", 258.136, 121.768],
  ["M9", 258.136, 125.768],
  ["M9", 258.136, 129.768],
  ["M9", 251.992, 117.768],
  ["M9", 251.992, 121.768],
  ["M9", 251.992, 125.768],
  ["M9", 251.992, 129.768],
  ["M9", 258.136, 164.040],
  ["M9", 258.136, 168.040],
  ["M9", 258.136, 172.040],
  ["M9", 258.136, 176.040],
  ["M9", 251.992, 164.040],
  ["M9", 251.992, 168.040],
  ["M9", 251.992, 172.040],
  ["M9", 251.992, 176.040],
]
sources.VSS = [
  ["M9", 40.024, 2.088],
  ["M9", 40.024, 6.088],
  ["M9", 40.024, 10.088],
  ["M9", 40.024, 14.088],
  ["M9", 33.880, 2.088],
  ["M9", 33.880, 6.088],
  ["M9", 33.880, 10.088],
  ["M9", 33.880, 14.088],
  ["M9", 40.024, 48.360],
  ["M9", 40.024, 52.360],
  ["M9", 40.024, 56.360],
  ["M9", 40.024, 60.360],
  ["M9", 33.880, 48.360],
  ["M9", 33.880, 52.360],
  ["M9", 33.880, 56.360],
  ["M9", 33.880, 60.360],
  ["M9", 40.024, 94.632],
  ["M9", 40.024, 98.632],
  ["M9", 40.024, 102.632],
  ["M9", 40.024, 106.632],
  ["M9", 33.880, 94.632],
  ["M9", 33.880, 98.632],
  ["M9", 33.880, 102.632],
  ["M9", 33.880, 106.632],
  ["M9", 40.024, 140.904],
  ["M9", 40.024, 144.904],
  ["M9", 40.024, 148.904],
  ["M9", 40.024, 152.904],
  ["M9", 33.880, 140.904],
  ["M9", 33.880, 144.904],
  ["M9", 33.880, 148.904],
  ["M9", 33.880, 152.904],
  ["M9", 95.320, 2.088],
  ["M9", 95.320, 6.088],
  ["M9", 95.320, 10.088],
  ["M9", 95.320, 14.088],
  ["M9", 89.176, 2.088],
  ["M9", 89.176, 6.088],
  ["M9", 89.176, 10.088],
  ["M9", 89.176, 14.088],
  ["M9", 95.320, 48.360],
  ["M9", 95.320, 52.360],
  ["M9", 95.320, 56.360],
  ["M9", 95.320, 60.360],
  ["M9", 89.176, 48.360],
  ["M9", 89.176, 52.360],
  ["M9", 89.176, 56.360],
  ["M9", 89.176, 60.360],
  ["M9", 95.320, 94.632],
  ["M9", 95.320, 98.632],
  ["M9", 95.320, 102.632],
  ["M9", 95.320, 106.632],
  ["M9", 89.176, 94.632],
  ["M9", 89.176, 98.632],
  ["M9", 89.176, 102.632],
  ["M9", 89.176, 106.632],
  ["M9", 95.320, 140.904],
  ["M9", 95.320, 144.904],
  ["M9", 95.320, 148.904],
  ["M9", 95.320, 152.904],
  ["M9", 89.176, 140.904],
  ["M9", 89.176, 144.904],
  ["M9", 89.176, 148.904],
  ["M9", 89.176, 152.904],
  ["M9", 150.616, 2.088],
  ["M9", 150.616, 6.088],
  ["M9", 150.616, 10.088],
  ["M9", 150.616, 14.088],
  ["M9", 144.472, 2.088],
  ["M9", 144.472, 6.088],
  ["M9", 144.472, 10.088],
  ["M9", 144.472, 14.088],
  ["M9", 139.214, 2.088],
  ["M9", 139.214, 6.088],
  ["M9", 139.214, 10.088],
  ["M9", 139.214, 14.088],
  ["M9", 150.616, 48.360],
  ["M9", 150.616, 52.360],
  ["M9", 150.616, 56.360],
  ["M9", 150.616, 60.360],
  ["M9", 144.472, 48.360],
  ["M9", 144.472, 52.360],
  ["M9", 144.472, 56.360],
  ["M9", 144.472, 60.360],
  ["M9", 139.214, 48.360],
  ["M9", 139.214, 52.360],
  ["M9", 139.214, 56.360],
  ["M9", 139.214, 60.360],
  ["M9", 150.616, 94.632],
  ["M9", 150.616, 98.632],
  ["M9", 150.616, 102.632],
  ["M9", 150.616, 106.632],
  ["M9", 144.472, 94.632],
  ["M9", 144.472, 98.632],
  ["M9", 144.472, 102.632],
  ["M9", 144.472, 106.632],
  ["M9", 139.214, 94.632],
  ["M9", 139.214, 98.632],
  ["M9", 139.214, 102.632],
  ["M9", 139.214, 106.632],
  ["M9", 150.616, 140.904],
  ["M9", 150.616, 144.904],
  ["M9", 150.616, 148.904],
  ["M9", 150.616, 152.904],
  ["M9", 144.472, 140.904],
  ["M9", 144.472, 144.904],
  ["M9", 144.472, 148.904],
  ["M9", 144.472, 152.904],
  ["M9", 139.214, 140.904],
  ["M9", 139.214, 144.904],
  ["M9", 139.214, 148.904],
  ["M9", 139.214, 152.904],
  ["M9", 205.912, 2.088],
  ["M9", 205.912, 6.088],
  ["M9", 205.912, 10.088],
  ["M9", 205.912, 14.088],
  ["M9", 199.768, 2.088],
  ["M9", 199.768, 6.088],
  ["M9", 199.768, 10.088],
  ["M9", 199.768, 14.088],
  ["M9", 194.078, 2.088],
  ["M9", 194.078, 6.088],
  ["M9", 194.078, 10.088],
  ["M9", 194.078, 14.088],
  ["M9", 205.912, 48.360],
  ["M9", 205.912, 52.360],
  ["M9", 205.912, 56.360],
  ["M9", 205.912, 60.360],
  ["M9", 199.768, 48.360],
  ["M9", 199.768, 52.360],
  ["M9", 199.768, 56.360],
  ["M9", 199.768, 60.360],
  ["M9", 194.078, 48.360],
  ["M9", 194.078, 52.360],
  ["M9", 194.078, 56.360],
  ["M9", 194.078, 60.360],
  ["M9", 205.912, 94.632],
  ["M9", 205.912, 98.632],
  ["M9", 205.912, 102.632],
  ["M9", 205.912, 106.632],
  ["M9", 199.768, 94.632],
  ["M9", 199.768, 98.632],
  ["M9", 199.768, 102.632],
  ["M9", 199.768, 106.632],
  ["M9", 194.078, 94.632],
  ["M9", 194.078, 98.632],
  ["M9", 194.078, 102.632],
  ["M9", 194.078, 106.632],
  ["M9", 205.912, 140.904],
  ["M9", 205.912, 144.904],
  ["M9", 205.912, 148.904],
  ["M9", 205.912, 152.904],
  ["M9", 199.768, 140.904],
  ["M9", 199.768, 144.904],
  ["M9", 199.768, 148.904],
  ["M9", 199.768, 152.904],
  ["M9", 194.078, 140.904],
  ["M9", 194.078, 144.904],
  ["M9", 194.078, 148.904],
  ["M9", 194.078, 152.904],
  ["M9", 261.208, 2.088],
  ["M9", 261.208, 6.088],
  ["M9", 261.208, 10.088],
  ["M9", 261.208, 14.088],
  ["M9", 255.064, 2.088],
  ["M9", 255.064, 6.088],
  ["M9", 255.064, 10.088],
  ["M9", 255.064, 14.088],
  ["M9", 248.942, 2.088],
  ["M9", 248.942, 6.088],
  ["M9", 248.942, 10.088],
  ["M9", 248.942, 14.088],
  ["M9", 261.208, 48.360],
  ["M9", 261.208, 52.360],
  ["M9", 261.208, 56.360],
  ["M9", 261.208, 60.360],
  ["M9", 255.064, 48.360],
  ["M9", 255.064, 52.360],
  ["M9", 255.064, 56.360],
  ["M9", 255.064, 60.360],
  ["M9", 248.942, 48.360],
  ["M9", 248.942, 52.360],
  ["M9", 248.942, 56.360],
  ["M9", 248.942, 60.360],
  ["M9", 261.208, 94.632],
  ["M9", 261.208, 98.632],
  ["M9", 261.208, 102.632],
  ["M9", 261.208, 106.632],
  ["M9", 255.064, 94.632],
  ["M9", 255.064, 98.632],
  ["M9", 255.064, 102.632],
  ["M9", 255.064, 106.632],
  ["M9", 248.942, 94.632],
  ["M9", 248.942, 98.632],
  ["M9", 248.942, 102.632],
  ["M9", 248.942, 106.632],
  ["M9", 261.208, 140.904],
  ["M9", 261.208, 144.904],
  ["M9", 261.208, 148.904],
  ["M9", 261.208, 152.904],
  ["M9", 255.064, 140.904],
  ["M9", 255.064, 144.904],
  ["M9", 255.064, 148.904],
  ["M9", 255.064, 152.904],
  ["M9", 248.942, 140.904],
  ["M9", 248.942, 144.904],
  ["M9", 248.942, 148.904],
  ["M9", 248.942, 152.904],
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
