[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flip-flops in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "request and acknowledge of the handshake between the ring clock and the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_config*", "u_ring_node.counter_hold*"]
reason = "configuration and counter words held stable while the handshake runs, captured under its synchronized request or acknowledge"

# Each rail is fed at bump sites 50 um apart, on the crossings of its M9
# straps, which are the block's supply pins, with its M8 straps (make
# bump-sites prints these from the layout).
[power]
sources.VDD = [["M9", 35.480, 21.080], ["M9", 35.480, 71.480], ["M9", 35.480, 121.880], ["M9", 85.880, 21.080], ["M9", 85.880, 71.480], ["M9", 85.880, 121.880], ["M9", 136.280, 21.080], ["M9", 136.280, 71.480], ["M9", 136.280, 121.880], ["M9", 186.680, 21.080], ["M9", 186.680, 71.480], ["M9", 186.680, 121.880]]
sources.VSS = [["M9", 10.280, 46.280], ["M9", 10.280, 96.680], ["M9", 60.680, 46.280], ["M9", 60.680, 96.680], ["M9", 111.080, 46.280], ["M9", 111.080, 96.680], ["M9", 161.480, 46.280], ["M9", 161.480, 96.680], ["M9", 211.880, 46.280], ["M9", 211.880, 96.680]]

# signals stay on M7 and below, M8 and M9 carry the supply alone
[routing]
top_supply_layer = "M9"

# the kit's models OR the data of overlapping writes, so simulation uses these
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the 16 chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the last core-clock flip-flop of scan chain 15 and the ring-clock flip-flops that end it"

[[allow]]
what = "unread_input"
names = ["cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]"]
reason = "bits 31:27 of a command are ignored by the interface; the command holds three 9-bit slots"
