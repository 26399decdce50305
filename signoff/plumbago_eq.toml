include = "signoff/plumbago_eq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/plumbago_eq/synth.v"
odb = "build/plumbago_eq/final.odb"
gds = "build/plumbago_eq/final.gds"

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

# feed points where the M9 straps meet the north and south edges and the M8 straps the west and east
# edges, as written by flow/power_sources.tcl from the grid
[power]
workload = "test=workload"
sources.VDD = [
  ["M8", 2.260, 2.430],
  ["M8", 2.260, 2.970],
  ["M8", 2.260, 3.510],
  ["M8", 2.260, 4.050],
  ["M8", 2.260, 4.590],
  ["M8", 2.260, 5.130],
  ["M8", 2.260, 5.670],
  ["M8", 2.260, 6.210],
  ["M8", 2.260, 6.750],
  ["M8", 2.260, 7.290],
  ["M8", 2.260, 7.830],
  ["M8", 2.260, 8.370],
  ["M8", 2.260, 8.910],
  ["M8", 2.260, 9.450],
  ["M8", 2.260, 9.990],
  ["M8", 2.260, 10.530],
  ["M8", 2.260, 11.070],
  ["M8", 2.260, 11.610],
  ["M8", 2.260, 12.150],
  ["M8", 2.260, 12.690],
  ["M8", 2.260, 13.230],
  ["M8", 2.260, 13.770],
  ["M8", 2.260, 14.310],
  ["M8", 2.260, 14.850],
  ["M8", 2.260, 15.390],
  ["M8", 2.260, 15.930],
  ["M8", 2.260, 16.470],
  ["M8", 2.260, 17.010],
  ["M8", 2.260, 17.550],
  ["M8", 2.260, 18.090],
  ["M8", 2.260, 18.630],
  ["M8", 2.260, 19.170],
  ["M8", 2.260, 19.710],
  ["M8", 2.260, 20.250],
  ["M8", 2.260, 20.790],
  ["M8", 2.260, 21.330],
  ["M8", 2.260, 160.650],
  ["M8", 2.260, 161.190],
  ["M8", 2.260, 161.730],
  ["M8", 2.260, 162.270],
  ["M8", 2.260, 162.810],
  ["M8", 2.260, 163.350],
  ["M8", 2.260, 163.890],
  ["M8", 2.260, 164.430],
  ["M8", 2.260, 164.970],
  ["M8", 2.260, 165.510],
  ["M8", 2.260, 166.050],
  ["M8", 2.260, 166.590],
  ["M8", 2.260, 167.130],
  ["M8", 2.260, 167.670],
  ["M8", 2.260, 168.210],
  ["M8", 2.260, 168.750],
  ["M8", 2.260, 169.290],
  ["M8", 2.260, 169.830],
  ["M8", 2.260, 170.370],
  ["M8", 2.260, 170.910],
  ["M8", 2.260, 171.450],
  ["M8", 2.260, 171.990],
  ["M8", 2.260, 172.530],
  ["M8", 2.260, 173.070],
  ["M8", 2.260, 173.610],
  ["M8", 2.260, 174.150],
  ["M8", 2.260, 174.690],
  ["M8", 2.260, 175.230],
  ["M8", 2.260, 175.770],
  ["M8", 2.260, 176.310],
  ["M8", 2.260, 176.850],
  ["M8", 2.260, 177.390],
  ["M8", 2.260, 177.930],
  ["M8", 2.260, 178.470],
  ["M8", 2.260, 179.010],
  ["M8", 2.260, 179.550],
  ["M8", 2.260, 180.090],
  ["M8", 2.260, 180.630],
  ["M8", 2.260, 181.170],
  ["M8", 272.060, 2.430],
  ["M8", 272.060, 2.970],
  ["M8", 272.060, 3.510],
  ["M8", 272.060, 4.050],
  ["M8", 272.060, 4.590],
  ["M8", 272.060, 5.130],
  ["M8", 272.060, 5.670],
  ["M8", 272.060, 6.210],
  ["M8", 272.060, 6.750],
  ["M8", 272.060, 7.290],
  ["M8", 272.060, 7.830],
  ["M8", 272.060, 8.370],
  ["M8", 272.060, 8.910],
  ["M8", 272.060, 9.450],
  ["M8", 272.060, 9.990],
  ["M8", 272.060, 10.530],
  ["M8", 272.060, 11.070],
  ["M8", 272.060, 11.610],
  ["M8", 272.060, 12.150],
  ["M8", 272.060, 12.690],
  ["M8", 272.060, 13.230],
  ["M8", 272.060, 13.770],
  ["M8", 272.060, 14.310],
  ["M8", 272.060, 14.850],
  ["M8", 272.060, 15.390],
  ["M8", 272.060, 15.930],
  ["M8", 272.060, 16.470],
  ["M8", 272.060, 17.010],
  ["M8", 272.060, 17.550],
  ["M8", 272.060, 18.090],
  ["M8", 272.060, 18.630],
  ["M8", 272.060, 19.170],
  ["M8", 272.060, 19.710],
  ["M8", 272.060, 20.250],
  ["M8", 272.060, 20.790],
  ["M8", 272.060, 21.330],
  ["M8", 272.060, 160.650],
  ["M8", 272.060, 161.190],
  ["M8", 272.060, 161.730],
  ["M8", 272.060, 162.270],
  ["M8", 272.060, 162.810],
  ["M8", 272.060, 163.350],
  ["M8", 272.060, 163.890],
  ["M8", 272.060, 164.430],
  ["M8", 272.060, 164.970],
  ["M8", 272.060, 165.510],
  ["M8", 272.060, 166.050],
  ["M8", 272.060, 166.590],
  ["M8", 272.060, 167.130],
  ["M8", 272.060, 167.670],
  ["M8", 272.060, 168.210],
  ["M8", 272.060, 168.750],
  ["M8", 272.060, 169.290],
  ["M8", 272.060, 169.830],
  ["M8", 272.060, 170.370],
  ["M8", 272.060, 170.910],
  ["M8", 272.060, 171.450],
  ["M8", 272.060, 171.990],
  ["M8", 272.060, 172.530],
  ["M8", 272.060, 173.070],
  ["M8", 272.060, 173.610],
  ["M8", 272.060, 174.150],
  ["M8", 272.060, 174.690],
  ["M8", 272.060, 175.230],
  ["M8", 272.060, 175.770],
  ["M8", 272.060, 176.310],
  ["M8", 272.060, 176.850],
  ["M8", 272.060, 177.390],
  ["M8", 272.060, 177.930],
  ["M8", 272.060, 178.470],
  ["M8", 272.060, 179.010],
  ["M8", 272.060, 179.550],
  ["M8", 272.060, 180.090],
  ["M8", 272.060, 180.630],
  ["M8", 272.060, 181.170],
  ["M9", 6.232, 0.100],
  ["M9", 6.232, 183.500],
  ["M9", 12.376, 0.100],
  ["M9", 12.376, 183.500],
  ["M9", 18.520, 0.100],
  ["M9", 18.520, 183.500],
  ["M9", 24.664, 0.100],
  ["M9", 24.664, 183.500],
  ["M9", 30.808, 0.100],
  ["M9", 30.808, 183.500],
  ["M9", 36.952, 0.100],
  ["M9", 36.952, 183.500],
  ["M9", 43.096, 0.100],
  ["M9", 43.096, 183.500],
  ["M9", 49.240, 0.100],
  ["M9", 49.240, 183.500],
  ["M9", 55.384, 0.100],
  ["M9", 55.384, 183.500],
  ["M9", 61.528, 0.100],
  ["M9", 61.528, 183.500],
  ["M9", 67.672, 0.100],
  ["M9", 67.672, 183.500],
  ["M9", 73.816, 0.100],
  ["M9", 73.816, 183.500],
  ["M9", 79.960, 0.100],
  ["M9", 79.960, 183.500],
  ["M9", 86.104, 0.100],
  ["M9", 86.104, 183.500],
  ["M9", 92.248, 0.100],
  ["M9", 92.248, 183.500],
  ["M9", 98.392, 0.100],
  ["M9", 98.392, 183.500],
  ["M9", 104.536, 0.100],
  ["M9", 104.536, 183.500],
  ["M9", 110.680, 0.100],
  ["M9", 110.680, 183.500],
  ["M9", 116.824, 0.100],
  ["M9", 116.824, 183.500],
  ["M9", 122.968, 0.100],
  ["M9", 122.968, 183.500],
  ["M9", 129.112, 0.100],
  ["M9", 129.112, 183.500],
  ["M9", 135.256, 0.100],
  ["M9", 135.256, 183.500],
  ["M9", 141.400, 0.100],
  ["M9", 141.400, 183.500],
  ["M9", 147.544, 0.100],
  ["M9", 147.544, 183.500],
  ["M9", 153.688, 0.100],
  ["M9", 153.688, 183.500],
  ["M9", 159.832, 0.100],
  ["M9", 159.832, 183.500],
  ["M9", 165.976, 0.100],
  ["M9", 165.976, 183.500],
  ["M9", 172.120, 0.100],
  ["M9", 172.120, 183.500],
  ["M9", 178.264, 0.100],
  ["M9", 178.264, 183.500],
  ["M9", 184.408, 0.100],
  ["M9", 184.408, 183.500],
  ["M9", 190.552, 0.100],
  ["M9", 190.552, 183.500],
  ["M9", 196.696, 0.100],
  ["M9", 196.696, 183.500],
  ["M9", 202.840, 0.100],
  ["M9", 202.840, 183.500],
  ["M9", 208.984, 0.100],
  ["M9", 208.984, 183.500],
  ["M9", 215.128, 0.100],
  ["M9", 215.128, 183.500],
  ["M9", 221.272, 0.100],
  ["M9", 221.272, 183.500],
  ["M9", 227.416, 0.100],
  ["M9", 227.416, 183.500],
  ["M9", 233.560, 0.100],
  ["M9", 233.560, 183.500],
  ["M9", 239.704, 0.100],
  ["M9", 239.704, 183.500],
  ["M9", 245.848, 0.100],
  ["M9", 245.848, 183.500],
  ["M9", 251.992, 0.100],
  ["M9", 251.992, 183.500],
  ["M9", 258.136, 0.100],
  ["M9", 258.136, 183.500],
  ["M9", 264.280, 0.100],
  ["M9", 264.280, 183.500],
  ["M9", 270.424, 0.100],
  ["M9", 270.424, 183.500],
]
sources.VSS = [
  ["M8", 2.260, 2.160],
  ["M8", 2.260, 2.700],
  ["M8", 2.260, 3.240],
  ["M8", 2.260, 3.780],
  ["M8", 2.260, 4.320],
  ["M8", 2.260, 4.860],
  ["M8", 2.260, 5.400],
  ["M8", 2.260, 5.940],
  ["M8", 2.260, 6.480],
  ["M8", 2.260, 7.020],
  ["M8", 2.260, 7.560],
  ["M8", 2.260, 8.100],
  ["M8", 2.260, 8.640],
  ["M8", 2.260, 9.180],
  ["M8", 2.260, 9.720],
  ["M8", 2.260, 10.260],
  ["M8", 2.260, 10.800],
  ["M8", 2.260, 11.340],
  ["M8", 2.260, 11.880],
  ["M8", 2.260, 12.420],
  ["M8", 2.260, 12.960],
  ["M8", 2.260, 13.500],
  ["M8", 2.260, 14.040],
  ["M8", 2.260, 14.580],
  ["M8", 2.260, 15.120],
  ["M8", 2.260, 15.660],
  ["M8", 2.260, 16.200],
  ["M8", 2.260, 16.740],
  ["M8", 2.260, 17.280],
  ["M8", 2.260, 17.820],
  ["M8", 2.260, 18.360],
  ["M8", 2.260, 18.900],
  ["M8", 2.260, 19.440],
  ["M8", 2.260, 19.980],
  ["M8", 2.260, 20.520],
  ["M8", 2.260, 21.060],
  ["M8", 2.260, 21.600],
  ["M8", 2.260, 160.920],
  ["M8", 2.260, 161.460],
  ["M8", 2.260, 162.000],
  ["M8", 2.260, 162.540],
  ["M8", 2.260, 163.080],
  ["M8", 2.260, 163.620],
  ["M8", 2.260, 164.160],
  ["M8", 2.260, 164.700],
  ["M8", 2.260, 165.240],
  ["M8", 2.260, 165.780],
  ["M8", 2.260, 166.320],
  ["M8", 2.260, 166.860],
  ["M8", 2.260, 167.400],
  ["M8", 2.260, 167.940],
  ["M8", 2.260, 168.480],
  ["M8", 2.260, 169.020],
  ["M8", 2.260, 169.560],
  ["M8", 2.260, 170.100],
  ["M8", 2.260, 170.640],
  ["M8", 2.260, 171.180],
  ["M8", 2.260, 171.720],
  ["M8", 2.260, 172.260],
  ["M8", 2.260, 172.800],
  ["M8", 2.260, 173.340],
  ["M8", 2.260, 173.880],
  ["M8", 2.260, 174.420],
  ["M8", 2.260, 174.960],
  ["M8", 2.260, 175.500],
  ["M8", 2.260, 176.040],
  ["M8", 2.260, 176.580],
  ["M8", 2.260, 177.120],
  ["M8", 2.260, 177.660],
  ["M8", 2.260, 178.200],
  ["M8", 2.260, 178.740],
  ["M8", 2.260, 179.280],
  ["M8", 2.260, 179.820],
  ["M8", 2.260, 180.360],
  ["M8", 2.260, 180.900],
  ["M8", 2.260, 181.440],
  ["M8", 272.060, 2.160],
  ["M8", 272.060, 2.700],
  ["M8", 272.060, 3.240],
  ["M8", 272.060, 3.780],
  ["M8", 272.060, 4.320],
  ["M8", 272.060, 4.860],
  ["M8", 272.060, 5.400],
  ["M8", 272.060, 5.940],
  ["M8", 272.060, 6.480],
  ["M8", 272.060, 7.020],
  ["M8", 272.060, 7.560],
  ["M8", 272.060, 8.100],
  ["M8", 272.060, 8.640],
  ["M8", 272.060, 9.180],
  ["M8", 272.060, 9.720],
  ["M8", 272.060, 10.260],
  ["M8", 272.060, 10.800],
  ["M8", 272.060, 11.340],
  ["M8", 272.060, 11.880],
  ["M8", 272.060, 12.420],
  ["M8", 272.060, 12.960],
  ["M8", 272.060, 13.500],
  ["M8", 272.060, 14.040],
  ["M8", 272.060, 14.580],
  ["M8", 272.060, 15.120],
  ["M8", 272.060, 15.660],
  ["M8", 272.060, 16.200],
  ["M8", 272.060, 16.740],
  ["M8", 272.060, 17.280],
  ["M8", 272.060, 17.820],
  ["M8", 272.060, 18.360],
  ["M8", 272.060, 18.900],
  ["M8", 272.060, 19.440],
  ["M8", 272.060, 19.980],
  ["M8", 272.060, 20.520],
  ["M8", 272.060, 21.060],
  ["M8", 272.060, 21.600],
  ["M8", 272.060, 160.920],
  ["M8", 272.060, 161.460],
  ["M8", 272.060, 162.000],
  ["M8", 272.060, 162.540],
  ["M8", 272.060, 163.080],
  ["M8", 272.060, 163.620],
  ["M8", 272.060, 164.160],
  ["M8", 272.060, 164.700],
  ["M8", 272.060, 165.240],
  ["M8", 272.060, 165.780],
  ["M8", 272.060, 166.320],
  ["M8", 272.060, 166.860],
  ["M8", 272.060, 167.400],
  ["M8", 272.060, 167.940],
  ["M8", 272.060, 168.480],
  ["M8", 272.060, 169.020],
  ["M8", 272.060, 169.560],
  ["M8", 272.060, 170.100],
  ["M8", 272.060, 170.640],
  ["M8", 272.060, 171.180],
  ["M8", 272.060, 171.720],
  ["M8", 272.060, 172.260],
  ["M8", 272.060, 172.800],
  ["M8", 272.060, 173.340],
  ["M8", 272.060, 173.880],
  ["M8", 272.060, 174.420],
  ["M8", 272.060, 174.960],
  ["M8", 272.060, 175.500],
  ["M8", 272.060, 176.040],
  ["M8", 272.060, 176.580],
  ["M8", 272.060, 177.120],
  ["M8", 272.060, 177.660],
  ["M8", 272.060, 178.200],
  ["M8", 272.060, 178.740],
  ["M8", 272.060, 179.280],
  ["M8", 272.060, 179.820],
  ["M8", 272.060, 180.360],
  ["M8", 272.060, 180.900],
  ["M8", 272.060, 181.440],
  ["M9", 3.160, 0.100],
  ["M9", 3.160, 183.500],
  ["M9", 9.304, 0.100],
  ["M9", 9.304, 183.500],
  ["M9", 15.448, 0.100],
  ["M9", 15.448, 183.500],
  ["M9", 21.592, 0.100],
  ["M9", 21.592, 183.500],
  ["M9", 27.736, 0.100],
  ["M9", 27.736, 183.500],
  ["M9", 33.880, 0.100],
  ["M9", 33.880, 183.500],
  ["M9", 40.024, 0.100],
  ["M9", 40.024, 183.500],
  ["M9", 46.168, 0.100],
  ["M9", 46.168, 183.500],
  ["M9", 52.312, 0.100],
  ["M9", 52.312, 183.500],
  ["M9", 58.456, 0.100],
  ["M9", 58.456, 183.500],
  ["M9", 64.600, 0.100],
  ["M9", 64.600, 183.500],
  ["M9", 70.744, 0.100],
  ["M9", 70.744, 183.500],
  ["M9", 76.888, 0.100],
  ["M9", 76.888, 183.500],
  ["M9", 83.032, 0.100],
  ["M9", 83.032, 183.500],
  ["M9", 89.176, 0.100],
  ["M9", 89.176, 183.500],
  ["M9", 95.320, 0.100],
  ["M9", 95.320, 183.500],
  ["M9", 101.464, 0.100],
  ["M9", 101.464, 183.500],
  ["M9", 107.608, 0.100],
  ["M9", 107.608, 183.500],
  ["M9", 113.752, 0.100],
  ["M9", 113.752, 183.500],
  ["M9", 119.896, 0.100],
  ["M9", 119.896, 183.500],
  ["M9", 126.040, 0.100],
  ["M9", 126.040, 183.500],
  ["M9", 132.184, 0.100],
  ["M9", 132.184, 183.500],
  ["M9", 138.328, 0.100],
  ["M9", 138.328, 183.500],
  ["M9", 144.472, 0.100],
  ["M9", 144.472, 183.500],
  ["M9", 150.616, 0.100],
  ["M9", 150.616, 183.500],
  ["M9", 156.760, 0.100],
  ["M9", 156.760, 183.500],
  ["M9", 162.904, 0.100],
  ["M9", 162.904, 183.500],
  ["M9", 169.048, 0.100],
  ["M9", 169.048, 183.500],
  ["M9", 175.192, 0.100],
  ["M9", 175.192, 183.500],
  ["M9", 181.336, 0.100],
  ["M9", 181.336, 183.500],
  ["M9", 187.480, 0.100],
  ["M9", 187.480, 183.500],
  ["M9", 193.624, 0.100],
  ["M9", 193.624, 183.500],
  ["M9", 199.768, 0.100],
  ["M9", 199.768, 183.500],
  ["M9", 205.912, 0.100],
  ["M9", 205.912, 183.500],
  ["M9", 212.056, 0.100],
  ["M9", 212.056, 183.500],
  ["M9", 218.200, 0.100],
  ["M9", 218.200, 183.500],
  ["M9", 224.344, 0.100],
  ["M9", 224.344, 183.500],
  ["M9", 230.488, 0.100],
  ["M9", 230.488, 183.500],
  ["M9", 236.632, 0.100],
  ["M9", 236.632, 183.500],
  ["M9", 242.776, 0.100],
  ["M9", 242.776, 183.500],
  ["M9", 248.920, 0.100],
  ["M9", 248.920, 183.500],
  ["M9", 255.064, 0.100],
  ["M9", 255.064, 183.500],
  ["M9", 261.208, 0.100],
  ["M9", 261.208, 183.500],
  ["M9", 267.352, 0.100],
  ["M9", 267.352, 183.500],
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
from = ["core_cfg.sts_events", "core_cfg.sts_pending", "core_cfg.sts_bank", "core_cfg.sts_epoch", "core_cfg.cmd_error"]
modes = ["func"]
reason = "status data and the command result are held with their request or acknowledge level, and the fabric side takes them under the synchronized level"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and this slave answers both alike"
