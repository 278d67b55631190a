include = "signoff/wragby_ssa.limits.toml"
design = "designs/wragby_ssa.json"

[files]
synth = "build/wragby_ssa/synth.v"
def = "build/wragby_ssa/final.def"
gds = "build/wragby_ssa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wragby_ssa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wragby_ssa.shift.sdc"]

# drivers and loads, functional
# The stream and AHB-Lite budgets are the specification's; scan ports take the budgets stated in
# constraints/wragby_ssa.func.sdc.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.070]
output_ns = [0.0, 0.070]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# tester interface, shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8


# supply bumps
# Bumps stand on a 21.6 um grid, one column over each M9 strap, so that VDD and VSS columns alternate. Each is
# a 16 um pad that feeds its strap at three points 6 um apart. The bump pitch is bump_pitch in
# flow/wragby_ssa/setup.tcl, which lays the M9 straps at the same pitch.
[power]
sources.VDD = [
    ["M9", 28.76, 2.91], ["M9", 28.76, 8.91], ["M9", 28.76, 14.91],
    ["M9", 28.76, 24.51], ["M9", 28.76, 30.51], ["M9", 28.76, 36.51],
    ["M9", 28.76, 46.11], ["M9", 28.76, 52.11], ["M9", 28.76, 58.11],
    ["M9", 28.76, 67.71], ["M9", 28.76, 73.71], ["M9", 28.76, 79.71],
    ["M9", 28.76, 89.31], ["M9", 28.76, 95.31], ["M9", 28.76, 101.31],
    ["M9", 28.76, 110.91], ["M9", 28.76, 116.91], ["M9", 28.76, 122.91],
    ["M9", 28.76, 132.51], ["M9", 28.76, 138.51], ["M9", 28.76, 144.51],
    ["M9", 28.76, 154.11], ["M9", 28.76, 160.11], ["M9", 28.76, 166.11],
    ["M9", 28.76, 175.71], ["M9", 28.76, 181.71], ["M9", 28.76, 187.71],
    ["M9", 28.76, 197.31], ["M9", 28.76, 203.31], ["M9", 28.76, 209.31],
    ["M9", 28.76, 218.91], ["M9", 28.76, 224.91], ["M9", 28.76, 230.91],
    ["M9", 28.76, 240.51], ["M9", 28.76, 246.51], ["M9", 28.76, 252.51],
    ["M9", 71.96, 2.91], ["M9", 71.96, 8.91], ["M9", 71.96, 14.91],
    ["M9", 71.96, 24.51], ["M9", 71.96, 30.51], ["M9", 71.96, 36.51],
    ["M9", 71.96, 46.11], ["M9", 71.96, 52.11], ["M9", 71.96, 58.11],
    ["M9", 71.96, 67.71], ["M9", 71.96, 73.71], ["M9", 71.96, 79.71],
    ["M9", 71.96, 89.31], ["M9", 71.96, 95.31], ["M9", 71.96, 101.31],
    ["M9", 71.96, 110.91], ["M9", 71.96, 116.91], ["M9", 71.96, 122.91],
    ["M9", 71.96, 132.51], ["M9", 71.96, 138.51], ["M9", 71.96, 144.51],
    ["M9", 71.96, 154.11], ["M9", 71.96, 160.11], ["M9", 71.96, 166.11],
    ["M9", 71.96, 175.71], ["M9", 71.96, 181.71], ["M9", 71.96, 187.71],
    ["M9", 71.96, 197.31], ["M9", 71.96, 203.31], ["M9", 71.96, 209.31],
    ["M9", 71.96, 218.91], ["M9", 71.96, 224.91], ["M9", 71.96, 230.91],
    ["M9", 71.96, 240.51], ["M9", 71.96, 246.51], ["M9", 71.96, 252.51],
    ["M9", 115.16, 2.91], ["M9", 115.16, 8.91], ["M9", 115.16, 14.91],
    ["M9", 115.16, 24.51], ["M9", 115.16, 30.51], ["M9", 115.16, 36.51],
    ["M9", 115.16, 46.11], ["M9", 115.16, 52.11], ["M9", 115.16, 58.11],
    ["M9", 115.16, 67.71], ["M9", 115.16, 73.71], ["M9", 115.16, 79.71],
    ["M9", 115.16, 89.31], ["M9", 115.16, 95.31], ["M9", 115.16, 101.31],
    ["M9", 115.16, 110.91], ["M9", 115.16, 116.91], ["M9", 115.16, 122.91],
    ["M9", 115.16, 132.51], ["M9", 115.16, 138.51], ["M9", 115.16, 144.51],
    ["M9", 115.16, 154.11], ["M9", 115.16, 160.11], ["M9", 115.16, 166.11],
    ["M9", 115.16, 175.71], ["M9", 115.16, 181.71], ["M9", 115.16, 187.71],
    ["M9", 115.16, 197.31], ["M9", 115.16, 203.31], ["M9", 115.16, 209.31],
    ["M9", 115.16, 218.91], ["M9", 115.16, 224.91], ["M9", 115.16, 230.91],
    ["M9", 115.16, 240.51], ["M9", 115.16, 246.51], ["M9", 115.16, 252.51],
    ["M9", 158.36, 2.91], ["M9", 158.36, 8.91], ["M9", 158.36, 14.91],
    ["M9", 158.36, 24.51], ["M9", 158.36, 30.51], ["M9", 158.36, 36.51],
    ["M9", 158.36, 46.11], ["M9", 158.36, 52.11], ["M9", 158.36, 58.11],
    ["M9", 158.36, 67.71], ["M9", 158.36, 73.71], ["M9", 158.36, 79.71],
    ["M9", 158.36, 89.31], ["M9", 158.36, 95.31], ["M9", 158.36, 101.31],
    ["M9", 158.36, 110.91], ["M9", 158.36, 116.91], ["M9", 158.36, 122.91],
    ["M9", 158.36, 132.51], ["M9", 158.36, 138.51], ["M9", 158.36, 144.51],
    ["M9", 158.36, 154.11], ["M9", 158.36, 160.11], ["M9", 158.36, 166.11],
    ["M9", 158.36, 175.71], ["M9", 158.36, 181.71], ["M9", 158.36, 187.71],
    ["M9", 158.36, 197.31], ["M9", 158.36, 203.31], ["M9", 158.36, 209.31],
    ["M9", 158.36, 218.91], ["M9", 158.36, 224.91], ["M9", 158.36, 230.91],
    ["M9", 158.36, 240.51], ["M9", 158.36, 246.51], ["M9", 158.36, 252.51],
    ["M9", 201.56, 2.91], ["M9", 201.56, 8.91], ["M9", 201.56, 14.91],
    ["M9", 201.56, 24.51], ["M9", 201.56, 30.51], ["M9", 201.56, 36.51],
    ["M9", 201.56, 46.11], ["M9", 201.56, 52.11], ["M9", 201.56, 58.11],
    ["M9", 201.56, 67.71], ["M9", 201.56, 73.71], ["M9", 201.56, 79.71],
    ["M9", 201.56, 89.31], ["M9", 201.56, 95.31], ["M9", 201.56, 101.31],
    ["M9", 201.56, 110.91], ["M9", 201.56, 116.91], ["M9", 201.56, 122.91],
    ["M9", 201.56, 132.51], ["M9", 201.56, 138.51], ["M9", 201.56, 144.51],
    ["M9", 201.56, 154.11], ["M9", 201.56, 160.11], ["M9", 201.56, 166.11],
    ["M9", 201.56, 175.71], ["M9", 201.56, 181.71], ["M9", 201.56, 187.71],
    ["M9", 201.56, 197.31], ["M9", 201.56, 203.31], ["M9", 201.56, 209.31],
    ["M9", 201.56, 218.91], ["M9", 201.56, 224.91], ["M9", 201.56, 230.91],
    ["M9", 201.56, 240.51], ["M9", 201.56, 246.51], ["M9", 201.56, 252.51],
    ["M9", 244.76, 2.91], ["M9", 244.76, 8.91], ["M9", 244.76, 14.91],
    ["M9", 244.76, 24.51], ["M9", 244.76, 30.51], ["M9", 244.76, 36.51],
    ["M9", 244.76, 46.11], ["M9", 244.76, 52.11], ["M9", 244.76, 58.11],
    ["M9", 244.76, 67.71], ["M9", 244.76, 73.71], ["M9", 244.76, 79.71],
    ["M9", 244.76, 89.31], ["M9", 244.76, 95.31], ["M9", 244.76, 101.31],
    ["M9", 244.76, 110.91], ["M9", 244.76, 116.91], ["M9", 244.76, 122.91],
    ["M9", 244.76, 132.51], ["M9", 244.76, 138.51], ["M9", 244.76, 144.51],
    ["M9", 244.76, 154.11], ["M9", 244.76, 160.11], ["M9", 244.76, 166.11],
    ["M9", 244.76, 175.71], ["M9", 244.76, 181.71], ["M9", 244.76, 187.71],
    ["M9", 244.76, 197.31], ["M9", 244.76, 203.31], ["M9", 244.76, 209.31],
    ["M9", 244.76, 218.91], ["M9", 244.76, 224.91], ["M9", 244.76, 230.91],
    ["M9", 244.76, 240.51], ["M9", 244.76, 246.51], ["M9", 244.76, 252.51],
    ["M9", 287.96, 2.91], ["M9", 287.96, 8.91], ["M9", 287.96, 14.91],
    ["M9", 287.96, 24.51], ["M9", 287.96, 30.51], ["M9", 287.96, 36.51],
    ["M9", 287.96, 46.11], ["M9", 287.96, 52.11], ["M9", 287.96, 58.11],
    ["M9", 287.96, 67.71], ["M9", 287.96, 73.71], ["M9", 287.96, 79.71],
    ["M9", 287.96, 89.31], ["M9", 287.96, 95.31], ["M9", 287.96, 101.31],
    ["M9", 287.96, 110.91], ["M9", 287.96, 116.91], ["M9", 287.96, 122.91],
    ["M9", 287.96, 132.51], ["M9", 287.96, 138.51], ["M9", 287.96, 144.51],
    ["M9", 287.96, 154.11], ["M9", 287.96, 160.11], ["M9", 287.96, 166.11],
    ["M9", 287.96, 175.71], ["M9", 287.96, 181.71], ["M9", 287.96, 187.71],
    ["M9", 287.96, 197.31], ["M9", 287.96, 203.31], ["M9", 287.96, 209.31],
    ["M9", 287.96, 218.91], ["M9", 287.96, 224.91], ["M9", 287.96, 230.91],
    ["M9", 287.96, 240.51], ["M9", 287.96, 246.51], ["M9", 287.96, 252.51],
    ["M9", 331.16, 2.91], ["M9", 331.16, 8.91], ["M9", 331.16, 14.91],
    ["M9", 331.16, 24.51], ["M9", 331.16, 30.51], ["M9", 331.16, 36.51],
    ["M9", 331.16, 46.11], ["M9", 331.16, 52.11], ["M9", 331.16, 58.11],
    ["M9", 331.16, 67.71], ["M9", 331.16, 73.71], ["M9", 331.16, 79.71],
    ["M9", 331.16, 89.31], ["M9", 331.16, 95.31], ["M9", 331.16, 101.31],
    ["M9", 331.16, 110.91], ["M9", 331.16, 116.91], ["M9", 331.16, 122.91],
    ["M9", 331.16, 132.51], ["M9", 331.16, 138.51], ["M9", 331.16, 144.51],
    ["M9", 331.16, 154.11], ["M9", 331.16, 160.11], ["M9", 331.16, 166.11],
    ["M9", 331.16, 175.71], ["M9", 331.16, 181.71], ["M9", 331.16, 187.71],
    ["M9", 331.16, 197.31], ["M9", 331.16, 203.31], ["M9", 331.16, 209.31],
    ["M9", 331.16, 218.91], ["M9", 331.16, 224.91], ["M9", 331.16, 230.91],
    ["M9", 331.16, 240.51], ["M9", 331.16, 246.51], ["M9", 331.16, 252.51],
    ["M9", 374.36, 2.91], ["M9", 374.36, 8.91], ["M9", 374.36, 14.91],
    ["M9", 374.36, 24.51], ["M9", 374.36, 30.51], ["M9", 374.36, 36.51],
    ["M9", 374.36, 46.11], ["M9", 374.36, 52.11], ["M9", 374.36, 58.11],
    ["M9", 374.36, 67.71], ["M9", 374.36, 73.71], ["M9", 374.36, 79.71],
    ["M9", 374.36, 89.31], ["M9", 374.36, 95.31], ["M9", 374.36, 101.31],
    ["M9", 374.36, 110.91], ["M9", 374.36, 116.91], ["M9", 374.36, 122.91],
    ["M9", 374.36, 132.51], ["M9", 374.36, 138.51], ["M9", 374.36, 144.51],
    ["M9", 374.36, 154.11], ["M9", 374.36, 160.11], ["M9", 374.36, 166.11],
    ["M9", 374.36, 175.71], ["M9", 374.36, 181.71], ["M9", 374.36, 187.71],
    ["M9", 374.36, 197.31], ["M9", 374.36, 203.31], ["M9", 374.36, 209.31],
    ["M9", 374.36, 218.91], ["M9", 374.36, 224.91], ["M9", 374.36, 230.91],
    ["M9", 374.36, 240.51], ["M9", 374.36, 246.51], ["M9", 374.36, 252.51],
]
sources.VSS = [
    ["M9", 7.16, 2.91], ["M9", 7.16, 8.91], ["M9", 7.16, 14.91],
    ["M9", 7.16, 24.51], ["M9", 7.16, 30.51], ["M9", 7.16, 36.51],
    ["M9", 7.16, 46.11], ["M9", 7.16, 52.11], ["M9", 7.16, 58.11],
    ["M9", 7.16, 67.71], ["M9", 7.16, 73.71], ["M9", 7.16, 79.71],
    ["M9", 7.16, 89.31], ["M9", 7.16, 95.31], ["M9", 7.16, 101.31],
    ["M9", 7.16, 110.91], ["M9", 7.16, 116.91], ["M9", 7.16, 122.91],
    ["M9", 7.16, 132.51], ["M9", 7.16, 138.51], ["M9", 7.16, 144.51],
    ["M9", 7.16, 154.11], ["M9", 7.16, 160.11], ["M9", 7.16, 166.11],
    ["M9", 7.16, 175.71], ["M9", 7.16, 181.71], ["M9", 7.16, 187.71],
    ["M9", 7.16, 197.31], ["M9", 7.16, 203.31], ["M9", 7.16, 209.31],
    ["M9", 7.16, 218.91], ["M9", 7.16, 224.91], ["M9", 7.16, 230.91],
    ["M9", 7.16, 240.51], ["M9", 7.16, 246.51], ["M9", 7.16, 252.51],
    ["M9", 50.36, 2.91], ["M9", 50.36, 8.91], ["M9", 50.36, 14.91],
    ["M9", 50.36, 24.51], ["M9", 50.36, 30.51], ["M9", 50.36, 36.51],
    ["M9", 50.36, 46.11], ["M9", 50.36, 52.11], ["M9", 50.36, 58.11],
    ["M9", 50.36, 67.71], ["M9", 50.36, 73.71], ["M9", 50.36, 79.71],
    ["M9", 50.36, 89.31], ["M9", 50.36, 95.31], ["M9", 50.36, 101.31],
    ["M9", 50.36, 110.91], ["M9", 50.36, 116.91], ["M9", 50.36, 122.91],
    ["M9", 50.36, 132.51], ["M9", 50.36, 138.51], ["M9", 50.36, 144.51],
    ["M9", 50.36, 154.11], ["M9", 50.36, 160.11], ["M9", 50.36, 166.11],
    ["M9", 50.36, 175.71], ["M9", 50.36, 181.71], ["M9", 50.36, 187.71],
    ["M9", 50.36, 197.31], ["M9", 50.36, 203.31], ["M9", 50.36, 209.31],
    ["M9", 50.36, 218.91], ["M9", 50.36, 224.91], ["M9", 50.36, 230.91],
    ["M9", 50.36, 240.51], ["M9", 50.36, 246.51], ["M9", 50.36, 252.51],
    ["M9", 93.56, 2.91], ["M9", 93.56, 8.91], ["M9", 93.56, 14.91],
    ["M9", 93.56, 24.51], ["M9", 93.56, 30.51], ["M9", 93.56, 36.51],
    ["M9", 93.56, 46.11], ["M9", 93.56, 52.11], ["M9", 93.56, 58.11],
    ["M9", 93.56, 67.71], ["M9", 93.56, 73.71], ["M9", 93.56, 79.71],
    ["M9", 93.56, 89.31], ["M9", 93.56, 95.31], ["M9", 93.56, 101.31],
    ["M9", 93.56, 110.91], ["M9", 93.56, 116.91], ["M9", 93.56, 122.91],
    ["M9", 93.56, 132.51], ["M9", 93.56, 138.51], ["M9", 93.56, 144.51],
    ["M9", 93.56, 154.11], ["M9", 93.56, 160.11], ["M9", 93.56, 166.11],
    ["M9", 93.56, 175.71], ["M9", 93.56, 181.71], ["M9", 93.56, 187.71],
    ["M9", 93.56, 197.31], ["M9", 93.56, 203.31], ["M9", 93.56, 209.31],
    ["M9", 93.56, 218.91], ["M9", 93.56, 224.91], ["M9", 93.56, 230.91],
    ["M9", 93.56, 240.51], ["M9", 93.56, 246.51], ["M9", 93.56, 252.51],
    ["M9", 136.76, 2.91], ["M9", 136.76, 8.91], ["M9", 136.76, 14.91],
    ["M9", 136.76, 24.51], ["M9", 136.76, 30.51], ["M9", 136.76, 36.51],
    ["M9", 136.76, 46.11], ["M9", 136.76, 52.11], ["M9", 136.76, 58.11],
    ["M9", 136.76, 67.71], ["M9", 136.76, 73.71], ["M9", 136.76, 79.71],
    ["M9", 136.76, 89.31], ["M9", 136.76, 95.31], ["M9", 136.76, 101.31],
    ["M9", 136.76, 110.91], ["M9", 136.76, 116.91], ["M9", 136.76, 122.91],
    ["M9", 136.76, 132.51], ["M9", 136.76, 138.51], ["M9", 136.76, 144.51],
    ["M9", 136.76, 154.11], ["M9", 136.76, 160.11], ["M9", 136.76, 166.11],
    ["M9", 136.76, 175.71], ["M9", 136.76, 181.71], ["M9", 136.76, 187.71],
    ["M9", 136.76, 197.31], ["M9", 136.76, 203.31], ["M9", 136.76, 209.31],
    ["M9", 136.76, 218.91], ["M9", 136.76, 224.91], ["M9", 136.76, 230.91],
    ["M9", 136.76, 240.51], ["M9", 136.76, 246.51], ["M9", 136.76, 252.51],
    ["M9", 179.96, 2.91], ["M9", 179.96, 8.91], ["M9", 179.96, 14.91],
    ["M9", 179.96, 24.51], ["M9", 179.96, 30.51], ["M9", 179.96, 36.51],
    ["M9", 179.96, 46.11], ["M9", 179.96, 52.11], ["M9", 179.96, 58.11],
    ["M9", 179.96, 67.71], ["M9", 179.96, 73.71], ["M9", 179.96, 79.71],
    ["M9", 179.96, 89.31], ["M9", 179.96, 95.31], ["M9", 179.96, 101.31],
    ["M9", 179.96, 110.91], ["M9", 179.96, 116.91], ["M9", 179.96, 122.91],
    ["M9", 179.96, 132.51], ["M9", 179.96, 138.51], ["M9", 179.96, 144.51],
    ["M9", 179.96, 154.11], ["M9", 179.96, 160.11], ["M9", 179.96, 166.11],
    ["M9", 179.96, 175.71], ["M9", 179.96, 181.71], ["M9", 179.96, 187.71],
    ["M9", 179.96, 197.31], ["M9", 179.96, 203.31], ["M9", 179.96, 209.31],
    ["M9", 179.96, 218.91], ["M9", 179.96, 224.91], ["M9", 179.96, 230.91],
    ["M9", 179.96, 240.51], ["M9", 179.96, 246.51], ["M9", 179.96, 252.51],
    ["M9", 223.16, 2.91], ["M9", 223.16, 8.91], ["M9", 223.16, 14.91],
    ["M9", 223.16, 24.51], ["M9", 223.16, 30.51], ["M9", 223.16, 36.51],
    ["M9", 223.16, 46.11], ["M9", 223.16, 52.11], ["M9", 223.16, 58.11],
    ["M9", 223.16, 67.71], ["M9", 223.16, 73.71], ["M9", 223.16, 79.71],
    ["M9", 223.16, 89.31], ["M9", 223.16, 95.31], ["M9", 223.16, 101.31],
    ["M9", 223.16, 110.91], ["M9", 223.16, 116.91], ["M9", 223.16, 122.91],
    ["M9", 223.16, 132.51], ["M9", 223.16, 138.51], ["M9", 223.16, 144.51],
    ["M9", 223.16, 154.11], ["M9", 223.16, 160.11], ["M9", 223.16, 166.11],
    ["M9", 223.16, 175.71], ["M9", 223.16, 181.71], ["M9", 223.16, 187.71],
    ["M9", 223.16, 197.31], ["M9", 223.16, 203.31], ["M9", 223.16, 209.31],
    ["M9", 223.16, 218.91], ["M9", 223.16, 224.91], ["M9", 223.16, 230.91],
    ["M9", 223.16, 240.51], ["M9", 223.16, 246.51], ["M9", 223.16, 252.51],
    ["M9", 266.36, 2.91], ["M9", 266.36, 8.91], ["M9", 266.36, 14.91],
    ["M9", 266.36, 24.51], ["M9", 266.36, 30.51], ["M9", 266.36, 36.51],
    ["M9", 266.36, 46.11], ["M9", 266.36, 52.11], ["M9", 266.36, 58.11],
    ["M9", 266.36, 67.71], ["M9", 266.36, 73.71], ["M9", 266.36, 79.71],
    ["M9", 266.36, 89.31], ["M9", 266.36, 95.31], ["M9", 266.36, 101.31],
    ["M9", 266.36, 110.91], ["M9", 266.36, 116.91], ["M9", 266.36, 122.91],
    ["M9", 266.36, 132.51], ["M9", 266.36, 138.51], ["M9", 266.36, 144.51],
    ["M9", 266.36, 154.11], ["M9", 266.36, 160.11], ["M9", 266.36, 166.11],
    ["M9", 266.36, 175.71], ["M9", 266.36, 181.71], ["M9", 266.36, 187.71],
    ["M9", 266.36, 197.31], ["M9", 266.36, 203.31], ["M9", 266.36, 209.31],
    ["M9", 266.36, 218.91], ["M9", 266.36, 224.91], ["M9", 266.36, 230.91],
    ["M9", 266.36, 240.51], ["M9", 266.36, 246.51], ["M9", 266.36, 252.51],
    ["M9", 309.56, 2.91], ["M9", 309.56, 8.91], ["M9", 309.56, 14.91],
    ["M9", 309.56, 24.51], ["M9", 309.56, 30.51], ["M9", 309.56, 36.51],
    ["M9", 309.56, 46.11], ["M9", 309.56, 52.11], ["M9", 309.56, 58.11],
    ["M9", 309.56, 67.71], ["M9", 309.56, 73.71], ["M9", 309.56, 79.71],
    ["M9", 309.56, 89.31], ["M9", 309.56, 95.31], ["M9", 309.56, 101.31],
    ["M9", 309.56, 110.91], ["M9", 309.56, 116.91], ["M9", 309.56, 122.91],
    ["M9", 309.56, 132.51], ["M9", 309.56, 138.51], ["M9", 309.56, 144.51],
    ["M9", 309.56, 154.11], ["M9", 309.56, 160.11], ["M9", 309.56, 166.11],
    ["M9", 309.56, 175.71], ["M9", 309.56, 181.71], ["M9", 309.56, 187.71],
    ["M9", 309.56, 197.31], ["M9", 309.56, 203.31], ["M9", 309.56, 209.31],
    ["M9", 309.56, 218.91], ["M9", 309.56, 224.91], ["M9", 309.56, 230.91],
    ["M9", 309.56, 240.51], ["M9", 309.56, 246.51], ["M9", 309.56, 252.51],
    ["M9", 352.76, 2.91], ["M9", 352.76, 8.91], ["M9", 352.76, 14.91],
    ["M9", 352.76, 24.51], ["M9", 352.76, 30.51], ["M9", 352.76, 36.51],
    ["M9", 352.76, 46.11], ["M9", 352.76, 52.11], ["M9", 352.76, 58.11],
    ["M9", 352.76, 67.71], ["M9", 352.76, 73.71], ["M9", 352.76, 79.71],
    ["M9", 352.76, 89.31], ["M9", 352.76, 95.31], ["M9", 352.76, 101.31],
    ["M9", 352.76, 110.91], ["M9", 352.76, 116.91], ["M9", 352.76, 122.91],
    ["M9", 352.76, 132.51], ["M9", 352.76, 138.51], ["M9", 352.76, 144.51],
    ["M9", 352.76, 154.11], ["M9", 352.76, 160.11], ["M9", 352.76, 166.11],
    ["M9", 352.76, 175.71], ["M9", 352.76, 181.71], ["M9", 352.76, 187.71],
    ["M9", 352.76, 197.31], ["M9", 352.76, 203.31], ["M9", 352.76, 209.31],
    ["M9", 352.76, 218.91], ["M9", 352.76, 224.91], ["M9", 352.76, 230.91],
    ["M9", 352.76, 240.51], ["M9", 352.76, 246.51], ["M9", 352.76, 252.51],
    ["M9", 395.96, 2.91], ["M9", 395.96, 8.91], ["M9", 395.96, 14.91],
    ["M9", 395.96, 24.51], ["M9", 395.96, 30.51], ["M9", 395.96, 36.51],
    ["M9", 395.96, 46.11], ["M9", 395.96, 52.11], ["M9", 395.96, 58.11],
    ["M9", 395.96, 67.71], ["M9", 395.96, 73.71], ["M9", 395.96, 79.71],
    ["M9", 395.96, 89.31], ["M9", 395.96, 95.31], ["M9", 395.96, 101.31],
    ["M9", 395.96, 110.91], ["M9", 395.96, 116.91], ["M9", 395.96, 122.91],
    ["M9", 395.96, 132.51], ["M9", 395.96, 138.51], ["M9", 395.96, 144.51],
    ["M9", 395.96, 154.11], ["M9", 395.96, 160.11], ["M9", 395.96, 166.11],
    ["M9", 395.96, 175.71], ["M9", 395.96, 181.71], ["M9", 395.96, 187.71],
    ["M9", 395.96, 197.31], ["M9", 395.96, 203.31], ["M9", 395.96, 209.31],
    ["M9", 395.96, 218.91], ["M9", 395.96, 224.91], ["M9", 395.96, 230.91],
    ["M9", 395.96, 240.51], ["M9", 395.96, 246.51], ["M9", 395.96, 252.51],
]

# ports that the interface leaves unused
# The slave decodes only address bits 4:2 and tells IDLE from NONSEQ by htrans[1] alone, the registers hold
# at most 16 bits, and weight beats use bits 87:0 (Wragby-SSA interface, "AHB-Lite (south edge)" and
# "Weight stream (north edge)").
[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[5]", "ahb_haddr[6]", "ahb_haddr[7]", "ahb_haddr[8]",
    "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_htrans[0]",
]
reason = "the AHB-Lite slave decodes address bits 4:2 only and needs only htrans[1] to tell an idle transfer"

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
    "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "no register holds more than 16 bits, so write data bits 31:16 are never stored"

[[allow]]
what = "unread_input"
names = [
    "weight_data[88]", "weight_data[89]", "weight_data[90]", "weight_data[91]", "weight_data[92]", "weight_data[93]", "weight_data[94]", "weight_data[95]",
    "weight_data[96]", "weight_data[97]", "weight_data[98]", "weight_data[99]", "weight_data[100]", "weight_data[101]", "weight_data[102]", "weight_data[103]",
    "weight_data[104]", "weight_data[105]", "weight_data[106]", "weight_data[107]", "weight_data[108]", "weight_data[109]", "weight_data[110]", "weight_data[111]",
    "weight_data[112]", "weight_data[113]", "weight_data[114]", "weight_data[115]", "weight_data[116]", "weight_data[117]", "weight_data[118]", "weight_data[119]",
    "weight_data[120]", "weight_data[121]", "weight_data[122]", "weight_data[123]", "weight_data[124]", "weight_data[125]", "weight_data[126]", "weight_data[127]",
]
reason = "a weight beat carries two 44-bit blocks in bits 87:0, and bits 127:88 are unused"

# read data bits that every register holds at 0
[[allow]]
what = "constant_output"
names = [
    "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]",
]
reason = "ID reads 0x5753 in bits 31:16, where these bits are 0, and every other register is 16 bits wide or less"

# macros
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "ssa_tile"
lef = "build/ssa_tile/views/ssa_tile.lef"
gds = "build/ssa_tile/final.gds"
lib = { slow = "build/ssa_tile/views/ssa_tile_ss.lib", typical = "build/ssa_tile/views/ssa_tile_tt.lib", fast = "build/ssa_tile/views/ssa_tile_ff.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

# compute-domain reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and enters reset_sync on clk and u_bridge.u_sync_rst_h on hclk"

# command, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_h"]
reason = "four-phase request, taken by u_bridge.u_sync_req"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.bank_pairs", "u_bridge.bank_dense", "u_bridge.bank_clear", "u_bridge.bank_drain", "u_bridge.bank_tiles"]
reason = "command bank, held from before the request rises until the answer returns, read under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.sack_h"]
reason = "status acknowledge, taken by u_bridge.u_sync_sack"

# answer and status, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_c", "u_bridge.rdy_c", "u_bridge.sreq_c"]
reason = "answer flag, ready level and status request, taken by sync_2ff stages on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ok_c"]
reason = "answer outcome, set before ack rises and read under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.sbank_c"]
reason = "status bank, loaded only while the loop is idle and read under the synchronized status request"

# own checks, each seen to fail on a damaged copy
# A trial folder is made by a make call of its own, because make signoff runs under -j2, and one call would
# start the check before the folder it reads is made.
# Each damages a built file of the tile or the top, both complete by the top's run. signoff's copy of the
# project holds none of build/signoff, so flat timing reads both levels' final databases extracted by the flow
# (make trial-signoff-LEVEL) in place of their sign-off runs.
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py"
command = "make scan-sim"
says = "scan: chain 0: FAIL"
needs = ["build/ssa_tile/final.v", "build/wragby_ssa/final.v"]

[[fault]]
name = "flat_tile_caps"
build = "make trial-signoff-ssa_tile trial-signoff-wragby_ssa THREADS=4 && python3 tests/faults/scale_caps.py"
command = "make trial-signoff-ssa_tile trial-signoff-wragby_ssa THREADS=4 && make flat-timing THREADS=4 TILE_SIGNOFF=build/trial_signoff/ssa_tile TOP_SIGNOFF=build/trial_signoff/wragby_ssa"
says = "flat-timing: setup WNS"
needs = ["build/ssa_tile/final.odb", "build/ssa_tile/final.v", "build/wragby_ssa/final.odb", "build/wragby_ssa/final.v"]

[[fault]]
name = "slvt_tile"
build = "python3 tests/faults/slvt_tile.py"
command = "make layout-figures"
says = "layout-figures: SLVT share of ssa_tile is"
needs = ["build/ssa_tile/final.def", "build/ssa_tile/place.def", "build/ssa_tile/synth.v", "build/wragby_ssa/final.def",
         "build/wragby_ssa/place.def", "build/wragby_ssa/synth.v"]

[[fault]]
name = "no_spares"
build = "python3 tests/faults/no_spares.py"
command = "make layout-figures"
says = "layout-figures: ssa_tile has no spare cells"
needs = ["build/ssa_tile/final.def", "build/ssa_tile/place.def", "build/ssa_tile/synth.v", "build/wragby_ssa/final.def",
         "build/wragby_ssa/place.def", "build/wragby_ssa/synth.v"]

[[fault]]
name = "spare_gap"
build = "python3 tests/faults/spare_gap.py"
command = "make layout-figures"
says = "layout-figures: wragby_ssa has logic cells beyond the 50 um reach of a spare"
needs = ["build/ssa_tile/final.def", "build/ssa_tile/place.def", "build/ssa_tile/synth.v", "build/wragby_ssa/final.def",
         "build/wragby_ssa/place.def", "build/wragby_ssa/synth.v"]

[[fault]]
name = "narrow_metal"
build = "$PYTHON_EXE tests/faults/narrow_metal.py"
command = "make metal-width"
says = "metal-width: FAIL: M4.W.5 2, M5.W.5 2"
needs = ["build/ssa_tile/final.gds", "build/wragby_ssa/final.gds"]

# release 1.3 clock
# The 1.5 GHz speed grade's 666 ps; the limits allow up to 714 ps, which release 1.2 used. The top missed
# 666 ps and is timed at 695 ps, which its routed layout meets, so this goal stands open in
# signoff/pending.
[[goal]]
figure = "period_ns"
max = 0.666
