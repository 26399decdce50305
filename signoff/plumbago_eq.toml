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
  ["M8", 2.260, 21.870],
  ["M8", 2.260, 22.410],
  ["M8", 2.260, 22.950],
  ["M8", 2.260, 23.490],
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
  ["M8", 2.260, 181.710],
  ["M8", 2.260, 182.250],
  ["M8", 2.260, 182.790],
  ["M8", 2.260, 183.330],
  ["M8", 2.260, 183.870],
  ["M8", 2.260, 184.410],
  ["M8", 2.260, 184.950],
  ["M8", 2.260, 185.490],
  ["M8", 278.540, 2.430],
  ["M8", 278.540, 2.970],
  ["M8", 278.540, 3.510],
  ["M8", 278.540, 4.050],
  ["M8", 278.540, 4.590],
  ["M8", 278.540, 5.130],
  ["M8", 278.540, 5.670],
  ["M8", 278.540, 6.210],
  ["M8", 278.540, 6.750],
  ["M8", 278.540, 7.290],
  ["M8", 278.540, 7.830],
  ["M8", 278.540, 8.370],
  ["M8", 278.540, 8.910],
  ["M8", 278.540, 9.450],
  ["M8", 278.540, 9.990],
  ["M8", 278.540, 10.530],
  ["M8", 278.540, 11.070],
  ["M8", 278.540, 11.610],
  ["M8", 278.540, 12.150],
  ["M8", 278.540, 12.690],
  ["M8", 278.540, 13.230],
  ["M8", 278.540, 13.770],
  ["M8", 278.540, 14.310],
  ["M8", 278.540, 14.850],
  ["M8", 278.540, 15.390],
  ["M8", 278.540, 15.930],
  ["M8", 278.540, 16.470],
  ["M8", 278.540, 17.010],
  ["M8", 278.540, 17.550],
  ["M8", 278.540, 18.090],
  ["M8", 278.540, 18.630],
  ["M8", 278.540, 19.170],
  ["M8", 278.540, 19.710],
  ["M8", 278.540, 20.250],
  ["M8", 278.540, 20.790],
  ["M8", 278.540, 21.330],
  ["M8", 278.540, 21.870],
  ["M8", 278.540, 22.410],
  ["M8", 278.540, 22.950],
  ["M8", 278.540, 23.490],
  ["M8", 278.540, 162.810],
  ["M8", 278.540, 163.350],
  ["M8", 278.540, 163.890],
  ["M8", 278.540, 164.430],
  ["M8", 278.540, 164.970],
  ["M8", 278.540, 165.510],
  ["M8", 278.540, 166.050],
  ["M8", 278.540, 166.590],
  ["M8", 278.540, 167.130],
  ["M8", 278.540, 167.670],
  ["M8", 278.540, 168.210],
  ["M8", 278.540, 168.750],
  ["M8", 278.540, 169.290],
  ["M8", 278.540, 169.830],
  ["M8", 278.540, 170.370],
  ["M8", 278.540, 170.910],
  ["M8", 278.540, 171.450],
  ["M8", 278.540, 171.990],
  ["M8", 278.540, 172.530],
  ["M8", 278.540, 173.070],
  ["M8", 278.540, 173.610],
  ["M8", 278.540, 174.150],
  ["M8", 278.540, 174.690],
  ["M8", 278.540, 175.230],
  ["M8", 278.540, 175.770],
  ["M8", 278.540, 176.310],
  ["M8", 278.540, 176.850],
  ["M8", 278.540, 177.390],
  ["M8", 278.540, 177.930],
  ["M8", 278.540, 178.470],
  ["M8", 278.540, 179.010],
  ["M8", 278.540, 179.550],
  ["M8", 278.540, 180.090],
  ["M8", 278.540, 180.630],
  ["M8", 278.540, 181.170],
  ["M8", 278.540, 181.710],
  ["M8", 278.540, 182.250],
  ["M8", 278.540, 182.790],
  ["M8", 278.540, 183.330],
  ["M8", 278.540, 183.870],
  ["M8", 278.540, 184.410],
  ["M8", 278.540, 184.950],
  ["M8", 278.540, 185.490],
  ["M9", 6.232, 0.100],
  ["M9", 6.232, 187.820],
  ["M9", 12.376, 0.100],
  ["M9", 12.376, 187.820],
  ["M9", 18.520, 0.100],
  ["M9", 18.520, 187.820],
  ["M9", 24.664, 0.100],
  ["M9", 24.664, 187.820],
  ["M9", 30.808, 0.100],
  ["M9", 30.808, 187.820],
  ["M9", 36.952, 0.100],
  ["M9", 36.952, 187.820],
  ["M9", 43.096, 0.100],
  ["M9", 43.096, 187.820],
  ["M9", 49.240, 0.100],
  ["M9", 49.240, 187.820],
  ["M9", 55.384, 0.100],
  ["M9", 55.384, 187.820],
  ["M9", 61.528, 0.100],
  ["M9", 61.528, 187.820],
  ["M9", 67.672, 0.100],
  ["M9", 67.672, 187.820],
  ["M9", 73.816, 0.100],
  ["M9", 73.816, 187.820],
  ["M9", 79.960, 0.100],
  ["M9", 79.960, 187.820],
  ["M9", 86.104, 0.100],
  ["M9", 86.104, 187.820],
  ["M9", 92.248, 0.100],
  ["M9", 92.248, 187.820],
  ["M9", 98.392, 0.100],
  ["M9", 98.392, 187.820],
  ["M9", 104.536, 0.100],
  ["M9", 104.536, 187.820],
  ["M9", 110.680, 0.100],
  ["M9", 110.680, 187.820],
  ["M9", 116.824, 0.100],
  ["M9", 116.824, 187.820],
  ["M9", 122.968, 0.100],
  ["M9", 122.968, 187.820],
  ["M9", 129.112, 0.100],
  ["M9", 129.112, 187.820],
  ["M9", 135.256, 0.100],
  ["M9", 135.256, 187.820],
  ["M9", 141.400, 0.100],
  ["M9", 141.400, 187.820],
  ["M9", 147.544, 0.100],
  ["M9", 147.544, 187.820],
  ["M9", 153.688, 0.100],
  ["M9", 153.688, 187.820],
  ["M9", 159.832, 0.100],
  ["M9", 159.832, 187.820],
  ["M9", 165.976, 0.100],
  ["M9", 165.976, 187.820],
  ["M9", 172.120, 0.100],
  ["M9", 172.120, 187.820],
  ["M9", 178.264, 0.100],
  ["M9", 178.264, 187.820],
  ["M9", 184.408, 0.100],
  ["M9", 184.408, 187.820],
  ["M9", 190.552, 0.100],
  ["M9", 190.552, 187.820],
  ["M9", 196.696, 0.100],
  ["M9", 196.696, 187.820],
  ["M9", 202.840, 0.100],
  ["M9", 202.840, 187.820],
  ["M9", 208.984, 0.100],
  ["M9", 208.984, 187.820],
  ["M9", 215.128, 0.100],
  ["M9", 215.128, 187.820],
  ["M9", 221.272, 0.100],
  ["M9", 221.272, 187.820],
  ["M9", 227.416, 0.100],
  ["M9", 227.416, 187.820],
  ["M9", 233.560, 0.100],
  ["M9", 233.560, 187.820],
  ["M9", 239.704, 0.100],
  ["M9", 239.704, 187.820],
  ["M9", 245.848, 0.100],
  ["M9", 245.848, 187.820],
  ["M9", 251.992, 0.100],
  ["M9", 251.992, 187.820],
  ["M9", 258.136, 0.100],
  ["M9", 258.136, 187.820],
  ["M9", 264.280, 0.100],
  ["M9", 264.280, 187.820],
  ["M9", 270.424, 0.100],
  ["M9", 270.424, 187.820],
  ["M9", 276.568, 0.100],
  ["M9", 276.568, 187.820],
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
  ["M8", 2.260, 22.140],
  ["M8", 2.260, 22.680],
  ["M8", 2.260, 23.220],
  ["M8", 2.260, 23.760],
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
  ["M8", 2.260, 181.980],
  ["M8", 2.260, 182.520],
  ["M8", 2.260, 183.060],
  ["M8", 2.260, 183.600],
  ["M8", 2.260, 184.140],
  ["M8", 2.260, 184.680],
  ["M8", 2.260, 185.220],
  ["M8", 2.260, 185.760],
  ["M8", 278.540, 2.160],
  ["M8", 278.540, 2.700],
  ["M8", 278.540, 3.240],
  ["M8", 278.540, 3.780],
  ["M8", 278.540, 4.320],
  ["M8", 278.540, 4.860],
  ["M8", 278.540, 5.400],
  ["M8", 278.540, 5.940],
  ["M8", 278.540, 6.480],
  ["M8", 278.540, 7.020],
  ["M8", 278.540, 7.560],
  ["M8", 278.540, 8.100],
  ["M8", 278.540, 8.640],
  ["M8", 278.540, 9.180],
  ["M8", 278.540, 9.720],
  ["M8", 278.540, 10.260],
  ["M8", 278.540, 10.800],
  ["M8", 278.540, 11.340],
  ["M8", 278.540, 11.880],
  ["M8", 278.540, 12.420],
  ["M8", 278.540, 12.960],
  ["M8", 278.540, 13.500],
  ["M8", 278.540, 14.040],
  ["M8", 278.540, 14.580],
  ["M8", 278.540, 15.120],
  ["M8", 278.540, 15.660],
  ["M8", 278.540, 16.200],
  ["M8", 278.540, 16.740],
  ["M8", 278.540, 17.280],
  ["M8", 278.540, 17.820],
  ["M8", 278.540, 18.360],
  ["M8", 278.540, 18.900],
  ["M8", 278.540, 19.440],
  ["M8", 278.540, 19.980],
  ["M8", 278.540, 20.520],
  ["M8", 278.540, 21.060],
  ["M8", 278.540, 21.600],
  ["M8", 278.540, 22.140],
  ["M8", 278.540, 22.680],
  ["M8", 278.540, 23.220],
  ["M8", 278.540, 23.760],
  ["M8", 278.540, 163.080],
  ["M8", 278.540, 163.620],
  ["M8", 278.540, 164.160],
  ["M8", 278.540, 164.700],
  ["M8", 278.540, 165.240],
  ["M8", 278.540, 165.780],
  ["M8", 278.540, 166.320],
  ["M8", 278.540, 166.860],
  ["M8", 278.540, 167.400],
  ["M8", 278.540, 167.940],
  ["M8", 278.540, 168.480],
  ["M8", 278.540, 169.020],
  ["M8", 278.540, 169.560],
  ["M8", 278.540, 170.100],
  ["M8", 278.540, 170.640],
  ["M8", 278.540, 171.180],
  ["M8", 278.540, 171.720],
  ["M8", 278.540, 172.260],
  ["M8", 278.540, 172.800],
  ["M8", 278.540, 173.340],
  ["M8", 278.540, 173.880],
  ["M8", 278.540, 174.420],
  ["M8", 278.540, 174.960],
  ["M8", 278.540, 175.500],
  ["M8", 278.540, 176.040],
  ["M8", 278.540, 176.580],
  ["M8", 278.540, 177.120],
  ["M8", 278.540, 177.660],
  ["M8", 278.540, 178.200],
  ["M8", 278.540, 178.740],
  ["M8", 278.540, 179.280],
  ["M8", 278.540, 179.820],
  ["M8", 278.540, 180.360],
  ["M8", 278.540, 180.900],
  ["M8", 278.540, 181.440],
  ["M8", 278.540, 181.980],
  ["M8", 278.540, 182.520],
  ["M8", 278.540, 183.060],
  ["M8", 278.540, 183.600],
  ["M8", 278.540, 184.140],
  ["M8", 278.540, 184.680],
  ["M8", 278.540, 185.220],
  ["M8", 278.540, 185.760],
  ["M9", 3.160, 0.100],
  ["M9", 3.160, 187.820],
  ["M9", 9.304, 0.100],
  ["M9", 9.304, 187.820],
  ["M9", 15.448, 0.100],
  ["M9", 15.448, 187.820],
  ["M9", 21.592, 0.100],
  ["M9", 21.592, 187.820],
  ["M9", 27.736, 0.100],
  ["M9", 27.736, 187.820],
  ["M9", 33.880, 0.100],
  ["M9", 33.880, 187.820],
  ["M9", 40.024, 0.100],
  ["M9", 40.024, 187.820],
  ["M9", 46.168, 0.100],
  ["M9", 46.168, 187.820],
  ["M9", 52.312, 0.100],
  ["M9", 52.312, 187.820],
  ["M9", 58.456, 0.100],
  ["M9", 58.456, 187.820],
  ["M9", 64.600, 0.100],
  ["M9", 64.600, 187.820],
  ["M9", 70.744, 0.100],
  ["M9", 70.744, 187.820],
  ["M9", 76.888, 0.100],
  ["M9", 76.888, 187.820],
  ["M9", 83.032, 0.100],
  ["M9", 83.032, 187.820],
  ["M9", 89.176, 0.100],
  ["M9", 89.176, 187.820],
  ["M9", 95.320, 0.100],
  ["M9", 95.320, 187.820],
  ["M9", 101.464, 0.100],
  ["M9", 101.464, 187.820],
  ["M9", 107.608, 0.100],
  ["M9", 107.608, 187.820],
  ["M9", 113.752, 0.100],
  ["M9", 113.752, 187.820],
  ["M9", 119.896, 0.100],
  ["M9", 119.896, 187.820],
  ["M9", 126.040, 0.100],
  ["M9", 126.040, 187.820],
  ["M9", 132.184, 0.100],
  ["M9", 132.184, 187.820],
  ["M9", 138.328, 0.100],
  ["M9", 138.328, 187.820],
  ["M9", 144.472, 0.100],
  ["M9", 144.472, 187.820],
  ["M9", 150.616, 0.100],
  ["M9", 150.616, 187.820],
  ["M9", 156.760, 0.100],
  ["M9", 156.760, 187.820],
  ["M9", 162.904, 0.100],
  ["M9", 162.904, 187.820],
  ["M9", 169.048, 0.100],
  ["M9", 169.048, 187.820],
  ["M9", 175.192, 0.100],
  ["M9", 175.192, 187.820],
  ["M9", 181.336, 0.100],
  ["M9", 181.336, 187.820],
  ["M9", 187.480, 0.100],
  ["M9", 187.480, 187.820],
  ["M9", 193.624, 0.100],
  ["M9", 193.624, 187.820],
  ["M9", 199.768, 0.100],
  ["M9", 199.768, 187.820],
  ["M9", 205.912, 0.100],
  ["M9", 205.912, 187.820],
  ["M9", 212.056, 0.100],
  ["M9", 212.056, 187.820],
  ["M9", 218.200, 0.100],
  ["M9", 218.200, 187.820],
  ["M9", 224.344, 0.100],
  ["M9", 224.344, 187.820],
  ["M9", 230.488, 0.100],
  ["M9", 230.488, 187.820],
  ["M9", 236.632, 0.100],
  ["M9", 236.632, 187.820],
  ["M9", 242.776, 0.100],
  ["M9", 242.776, 187.820],
  ["M9", 248.920, 0.100],
  ["M9", 248.920, 187.820],
  ["M9", 255.064, 0.100],
  ["M9", 255.064, 187.820],
  ["M9", 261.208, 0.100],
  ["M9", 261.208, 187.820],
  ["M9", 267.352, 0.100],
  ["M9", 267.352, 187.820],
  ["M9", 273.496, 0.100],
  ["M9", 273.496, 187.820],
]
