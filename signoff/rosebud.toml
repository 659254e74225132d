# Rosebud-RS, first revision
include = "signoff/rosebud.limits.toml"
design = "design.json"
# The timing audit (clocks, sdc, constrained, exceptions) checks the 932 ports one by one,
# twice, and took 103 minutes on the routed block, past the time-out of the default patience
# of 3 (60 minutes).
patience = 8

# The flow's results; another run of the flow can be judged with -D flow=build/flow/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rosebud.v"
def = "$flow/final/rosebud.def"
gds = "$flow/final/rosebud.gds"

[[mode]]
name = "func"
sdc = ["constraints/rosebud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosebud_shift.sdc"]

# own macro models: the kit's have other ports
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["disp_uop[98]", "disp_uop[99]", "disp_uop[100]", "disp_uop[101]", "disp_uop[102]", "disp_uop[103]", "disp_uop[202]", "disp_uop[203]", "disp_uop[204]", "disp_uop[205]", "disp_uop[206]", "disp_uop[207]",
         "disp_uop[306]", "disp_uop[307]", "disp_uop[308]", "disp_uop[309]", "disp_uop[310]", "disp_uop[311]", "disp_uop[410]", "disp_uop[411]", "disp_uop[412]", "disp_uop[413]", "disp_uop[414]", "disp_uop[415]"]
reason = "bits 103 to 98 of each dispatch lane are reserved: the interface ignores them and rename drives 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
         "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field above bit 15, so the upper half of the write data is never stored"

# Static drop. The block has no bumps of its own, so the core's straps above it are taken to
# cross every M9 pin at a pitch under 21.6 um, with a via array at each crossing. These are
# the feed points: eight rows, 20.84 um apart, on each of the 23 M9 pins of a net (x as built
# by flow/pdn.tcl, VDD from 11.56 um and VSS from 6.16 um at a 10.8 um pitch).
[power]
sources.VDD = [
    ["M9", 11.56, 12.58], ["M9", 22.36, 12.58], ["M9", 33.16, 12.58], ["M9", 43.96, 12.58], ["M9", 54.76, 12.58], ["M9", 65.56, 12.58], ["M9", 76.36, 12.58], ["M9", 87.16, 12.58], ["M9", 97.96, 12.58], ["M9", 108.76, 12.58], ["M9", 119.56, 12.58], ["M9", 130.36, 12.58],
    ["M9", 141.16, 12.58], ["M9", 151.96, 12.58], ["M9", 162.76, 12.58], ["M9", 173.56, 12.58], ["M9", 184.36, 12.58], ["M9", 195.16, 12.58], ["M9", 205.96, 12.58], ["M9", 216.76, 12.58], ["M9", 227.56, 12.58], ["M9", 238.36, 12.58], ["M9", 249.16, 12.58],
    ["M9", 11.56, 33.41], ["M9", 22.36, 33.41], ["M9", 33.16, 33.41], ["M9", 43.96, 33.41], ["M9", 54.76, 33.41], ["M9", 65.56, 33.41], ["M9", 76.36, 33.41], ["M9", 87.16, 33.41], ["M9", 97.96, 33.41], ["M9", 108.76, 33.41], ["M9", 119.56, 33.41], ["M9", 130.36, 33.41],
    ["M9", 141.16, 33.41], ["M9", 151.96, 33.41], ["M9", 162.76, 33.41], ["M9", 173.56, 33.41], ["M9", 184.36, 33.41], ["M9", 195.16, 33.41], ["M9", 205.96, 33.41], ["M9", 216.76, 33.41], ["M9", 227.56, 33.41], ["M9", 238.36, 33.41], ["M9", 249.16, 33.41],
    ["M9", 11.56, 54.25], ["M9", 22.36, 54.25], ["M9", 33.16, 54.25], ["M9", 43.96, 54.25], ["M9", 54.76, 54.25], ["M9", 65.56, 54.25], ["M9", 76.36, 54.25], ["M9", 87.16, 54.25], ["M9", 97.96, 54.25], ["M9", 108.76, 54.25], ["M9", 119.56, 54.25], ["M9", 130.36, 54.25],
    ["M9", 141.16, 54.25], ["M9", 151.96, 54.25], ["M9", 162.76, 54.25], ["M9", 173.56, 54.25], ["M9", 184.36, 54.25], ["M9", 195.16, 54.25], ["M9", 205.96, 54.25], ["M9", 216.76, 54.25], ["M9", 227.56, 54.25], ["M9", 238.36, 54.25], ["M9", 249.16, 54.25],
    ["M9", 11.56, 75.08], ["M9", 22.36, 75.08], ["M9", 33.16, 75.08], ["M9", 43.96, 75.08], ["M9", 54.76, 75.08], ["M9", 65.56, 75.08], ["M9", 76.36, 75.08], ["M9", 87.16, 75.08], ["M9", 97.96, 75.08], ["M9", 108.76, 75.08], ["M9", 119.56, 75.08], ["M9", 130.36, 75.08],
    ["M9", 141.16, 75.08], ["M9", 151.96, 75.08], ["M9", 162.76, 75.08], ["M9", 173.56, 75.08], ["M9", 184.36, 75.08], ["M9", 195.16, 75.08], ["M9", 205.96, 75.08], ["M9", 216.76, 75.08], ["M9", 227.56, 75.08], ["M9", 238.36, 75.08], ["M9", 249.16, 75.08],
    ["M9", 11.56, 95.92], ["M9", 22.36, 95.92], ["M9", 33.16, 95.92], ["M9", 43.96, 95.92], ["M9", 54.76, 95.92], ["M9", 65.56, 95.92], ["M9", 76.36, 95.92], ["M9", 87.16, 95.92], ["M9", 97.96, 95.92], ["M9", 108.76, 95.92], ["M9", 119.56, 95.92], ["M9", 130.36, 95.92],
    ["M9", 141.16, 95.92], ["M9", 151.96, 95.92], ["M9", 162.76, 95.92], ["M9", 173.56, 95.92], ["M9", 184.36, 95.92], ["M9", 195.16, 95.92], ["M9", 205.96, 95.92], ["M9", 216.76, 95.92], ["M9", 227.56, 95.92], ["M9", 238.36, 95.92], ["M9", 249.16, 95.92],
    ["M9", 11.56, 116.75], ["M9", 22.36, 116.75], ["M9", 33.16, 116.75], ["M9", 43.96, 116.75], ["M9", 54.76, 116.75], ["M9", 65.56, 116.75], ["M9", 76.36, 116.75], ["M9", 87.16, 116.75], ["M9", 97.96, 116.75], ["M9", 108.76, 116.75], ["M9", 119.56, 116.75], ["M9", 130.36, 116.75],
    ["M9", 141.16, 116.75], ["M9", 151.96, 116.75], ["M9", 162.76, 116.75], ["M9", 173.56, 116.75], ["M9", 184.36, 116.75], ["M9", 195.16, 116.75], ["M9", 205.96, 116.75], ["M9", 216.76, 116.75], ["M9", 227.56, 116.75], ["M9", 238.36, 116.75], ["M9", 249.16, 116.75],
    ["M9", 11.56, 137.59], ["M9", 22.36, 137.59], ["M9", 33.16, 137.59], ["M9", 43.96, 137.59], ["M9", 54.76, 137.59], ["M9", 65.56, 137.59], ["M9", 76.36, 137.59], ["M9", 87.16, 137.59], ["M9", 97.96, 137.59], ["M9", 108.76, 137.59], ["M9", 119.56, 137.59], ["M9", 130.36, 137.59],
    ["M9", 141.16, 137.59], ["M9", 151.96, 137.59], ["M9", 162.76, 137.59], ["M9", 173.56, 137.59], ["M9", 184.36, 137.59], ["M9", 195.16, 137.59], ["M9", 205.96, 137.59], ["M9", 216.76, 137.59], ["M9", 227.56, 137.59], ["M9", 238.36, 137.59], ["M9", 249.16, 137.59],
    ["M9", 11.56, 158.42], ["M9", 22.36, 158.42], ["M9", 33.16, 158.42], ["M9", 43.96, 158.42], ["M9", 54.76, 158.42], ["M9", 65.56, 158.42], ["M9", 76.36, 158.42], ["M9", 87.16, 158.42], ["M9", 97.96, 158.42], ["M9", 108.76, 158.42], ["M9", 119.56, 158.42], ["M9", 130.36, 158.42],
    ["M9", 141.16, 158.42], ["M9", 151.96, 158.42], ["M9", 162.76, 158.42], ["M9", 173.56, 158.42], ["M9", 184.36, 158.42], ["M9", 195.16, 158.42], ["M9", 205.96, 158.42], ["M9", 216.76, 158.42], ["M9", 227.56, 158.42], ["M9", 238.36, 158.42], ["M9", 249.16, 158.42],
]
sources.VSS = [
    ["M9", 6.16, 12.58], ["M9", 16.96, 12.58], ["M9", 27.76, 12.58], ["M9", 38.56, 12.58], ["M9", 49.36, 12.58], ["M9", 60.16, 12.58], ["M9", 70.96, 12.58], ["M9", 81.76, 12.58], ["M9", 92.56, 12.58], ["M9", 103.36, 12.58], ["M9", 114.16, 12.58], ["M9", 124.96, 12.58],
    ["M9", 135.76, 12.58], ["M9", 146.56, 12.58], ["M9", 157.36, 12.58], ["M9", 168.16, 12.58], ["M9", 178.96, 12.58], ["M9", 189.76, 12.58], ["M9", 200.56, 12.58], ["M9", 211.36, 12.58], ["M9", 222.16, 12.58], ["M9", 232.96, 12.58], ["M9", 243.76, 12.58],
    ["M9", 6.16, 33.41], ["M9", 16.96, 33.41], ["M9", 27.76, 33.41], ["M9", 38.56, 33.41], ["M9", 49.36, 33.41], ["M9", 60.16, 33.41], ["M9", 70.96, 33.41], ["M9", 81.76, 33.41], ["M9", 92.56, 33.41], ["M9", 103.36, 33.41], ["M9", 114.16, 33.41], ["M9", 124.96, 33.41],
    ["M9", 135.76, 33.41], ["M9", 146.56, 33.41], ["M9", 157.36, 33.41], ["M9", 168.16, 33.41], ["M9", 178.96, 33.41], ["M9", 189.76, 33.41], ["M9", 200.56, 33.41], ["M9", 211.36, 33.41], ["M9", 222.16, 33.41], ["M9", 232.96, 33.41], ["M9", 243.76, 33.41],
    ["M9", 6.16, 54.25], ["M9", 16.96, 54.25], ["M9", 27.76, 54.25], ["M9", 38.56, 54.25], ["M9", 49.36, 54.25], ["M9", 60.16, 54.25], ["M9", 70.96, 54.25], ["M9", 81.76, 54.25], ["M9", 92.56, 54.25], ["M9", 103.36, 54.25], ["M9", 114.16, 54.25], ["M9", 124.96, 54.25],
    ["M9", 135.76, 54.25], ["M9", 146.56, 54.25], ["M9", 157.36, 54.25], ["M9", 168.16, 54.25], ["M9", 178.96, 54.25], ["M9", 189.76, 54.25], ["M9", 200.56, 54.25], ["M9", 211.36, 54.25], ["M9", 222.16, 54.25], ["M9", 232.96, 54.25], ["M9", 243.76, 54.25],
    ["M9", 6.16, 75.08], ["M9", 16.96, 75.08], ["M9", 27.76, 75.08], ["M9", 38.56, 75.08], ["M9", 49.36, 75.08], ["M9", 60.16, 75.08], ["M9", 70.96, 75.08], ["M9", 81.76, 75.08], ["M9", 92.56, 75.08], ["M9", 103.36, 75.08], ["M9", 114.16, 75.08], ["M9", 124.96, 75.08],
    ["M9", 135.76, 75.08], ["M9", 146.56, 75.08], ["M9", 157.36, 75.08], ["M9", 168.16, 75.08], ["M9", 178.96, 75.08], ["M9", 189.76, 75.08], ["M9", 200.56, 75.08], ["M9", 211.36, 75.08], ["M9", 222.16, 75.08], ["M9", 232.96, 75.08], ["M9", 243.76, 75.08],
    ["M9", 6.16, 95.92], ["M9", 16.96, 95.92], ["M9", 27.76, 95.92], ["M9", 38.56, 95.92], ["M9", 49.36, 95.92], ["M9", 60.16, 95.92], ["M9", 70.96, 95.92], ["M9", 81.76, 95.92], ["M9", 92.56, 95.92], ["M9", 103.36, 95.92], ["M9", 114.16, 95.92], ["M9", 124.96, 95.92],
    ["M9", 135.76, 95.92], ["M9", 146.56, 95.92], ["M9", 157.36, 95.92], ["M9", 168.16, 95.92], ["M9", 178.96, 95.92], ["M9", 189.76, 95.92], ["M9", 200.56, 95.92], ["M9", 211.36, 95.92], ["M9", 222.16, 95.92], ["M9", 232.96, 95.92], ["M9", 243.76, 95.92],
    ["M9", 6.16, 116.75], ["M9", 16.96, 116.75], ["M9", 27.76, 116.75], ["M9", 38.56, 116.75], ["M9", 49.36, 116.75], ["M9", 60.16, 116.75], ["M9", 70.96, 116.75], ["M9", 81.76, 116.75], ["M9", 92.56, 116.75], ["M9", 103.36, 116.75], ["M9", 114.16, 116.75], ["M9", 124.96, 116.75],
    ["M9", 135.76, 116.75], ["M9", 146.56, 116.75], ["M9", 157.36, 116.75], ["M9", 168.16, 116.75], ["M9", 178.96, 116.75], ["M9", 189.76, 116.75], ["M9", 200.56, 116.75], ["M9", 211.36, 116.75], ["M9", 222.16, 116.75], ["M9", 232.96, 116.75], ["M9", 243.76, 116.75],
    ["M9", 6.16, 137.59], ["M9", 16.96, 137.59], ["M9", 27.76, 137.59], ["M9", 38.56, 137.59], ["M9", 49.36, 137.59], ["M9", 60.16, 137.59], ["M9", 70.96, 137.59], ["M9", 81.76, 137.59], ["M9", 92.56, 137.59], ["M9", 103.36, 137.59], ["M9", 114.16, 137.59], ["M9", 124.96, 137.59],
    ["M9", 135.76, 137.59], ["M9", 146.56, 137.59], ["M9", 157.36, 137.59], ["M9", 168.16, 137.59], ["M9", 178.96, 137.59], ["M9", 189.76, 137.59], ["M9", 200.56, 137.59], ["M9", 211.36, 137.59], ["M9", 222.16, 137.59], ["M9", 232.96, 137.59], ["M9", 243.76, 137.59],
    ["M9", 6.16, 158.42], ["M9", 16.96, 158.42], ["M9", 27.76, 158.42], ["M9", 38.56, 158.42], ["M9", 49.36, 158.42], ["M9", 60.16, 158.42], ["M9", 70.96, 158.42], ["M9", 81.76, 158.42], ["M9", 92.56, 158.42], ["M9", 103.36, 158.42], ["M9", 114.16, 158.42], ["M9", 124.96, 158.42],
    ["M9", 135.76, 158.42], ["M9", 146.56, 158.42], ["M9", 157.36, 158.42], ["M9", 168.16, 158.42], ["M9", 178.96, 158.42], ["M9", 189.76, 158.42], ["M9", 200.56, 158.42], ["M9", 211.36, 158.42], ["M9", 222.16, 158.42], ["M9", 232.96, 158.42], ["M9", 243.76, 158.42],
]

# Clock-domain crossings. reg_clk is asynchronous to clk, and the register port is their only
# meeting point. Each reset is synchronized in its own domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.done"]
reason = "four-phase handshake of the register port: the request goes from reg_clk into clk through u_request_sync, and the done flag back into reg_clk through u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_addr", "u_reg_port.request_write", "u_reg_port.request_wdata"]
reason = "the access_* buses come from reg_clk registers that are loaded only when reg_req rises and hold still while the request is high; clk uses them only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
reason = "read_hold is written in clk by the access and holds still until the request falls; reg_clk takes it into reg_rdata only when the synchronized done flag rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous reset pin of clk, which reaches only the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_reg_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous reset pin of reg_clk, which reaches only the two-flop synchronizer u_reg_port.u_reg_reset_sync"
