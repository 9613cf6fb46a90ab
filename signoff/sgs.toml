include = "signoff/sgs.limits.toml"
design = "design.json"

[files]
synth = "build/sgs/synth.v"
odb = "build/sgs/final.odb"
gds = "build/sgs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgs_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain; rst_n also gates fill_arvalid and fill_rready, as the fill port's ARESETn"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request*", "u_config_crossing.acknowledge*", "u_counter_crossing.request*", "u_counter_crossing.acknowledge*", "u_event_crossing.bit_sync[*].u_acknowledge_sync.d_reg", "u_event_crossing.bit_sync[*].u_request_sync.d_reg"]
reason = "request and acknowledge levels of the three handshakes between clk and ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.bundle_hold*", "u_counter_crossing.snapshot_hold*"]
reason = "held bundles, taken only on a change of a synchronized request from the same domain"

# netlist structure

[[allow]]
what = "constant_output"
names = ["fill_araddr[0]", "fill_araddr[1]", "fill_araddr[2]", "fill_araddr[3]", "fill_araddr[4]", "fill_araddr[5]", "fill_araddr[6]", "fill_araddr[7]", "fill_araddr[8]", "fill_araddr[9]"]
reason = "every fill reads a whole 1 KB brick from a 1 KB-aligned base"

[[allow]]
what = "constant_output"
names = ["fill_arlen", "fill_arsize", "fill_arburst"]
reason = "every fill is one 32-beat INCR burst of 32-byte beats"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into eight chains after placement, so the synthesized netlist has neither"
