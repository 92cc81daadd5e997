# Isonoe-RPF sign-off configuration. The targets are in the included limits file.
include = "signoff/isonoe_rpf.limits.toml"
design = "design.json"
patience = 4

# The flow's folder; a trial database elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "400g"
sdc = ["constraints/isonoe_rpf_400g.sdc"]

[[mode]]
name = "200g"
sdc = ["constraints/isonoe_rpf_200g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isonoe_rpf_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Scan ports take the budget of the ring and host ports, against the clock of
# their chain in each mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["400g", "200g", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# At 12 slots the slot field's top bit is always 0; the field is five bits
# wide so that every accepted slot count (12 to 20) fits the same port.
[[allow]]
what = "constant_output"
names = ["get_data[123]"]
reason = "top bit of the five-bit slot field in the get tag, which only slot counts above 16 use"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["host_if.flush_busy", "host_if.request_fifo.read_gray", "host_if.request_fifo.read_pointer[3]", "host_if.request_fifo.write_gray", "host_if.response_fifo.release_gray", "host_if.response_fifo.release_pointer[6]", "host_if.response_fifo.write_gray", "host_if.snoop_fifo.read_gray", "host_if.snoop_fifo.read_pointer[2]", "host_if.snoop_fifo.write_gray", "ring_node.bridge_state", "ring_node.request"]
reason = "Gray pointers of the crossing FIFOs (the top bit of a Gray count is the binary pointer's, which synthesis shares), the host flush handshake and the ring bridge's four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.core_sync.reset_stage", "core_reset_sync.host_sync.reset_stage"]
reason = "core reset pin, asynchronous, into its synchronizers in the core and host domains"

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
to = ["host_reset_sync.reset_stage"]
reason = "host reset pin, asynchronous, into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["ring_reset_sync.reset_stage"]
reason = "ring reset pin, asynchronous, into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.core_rst", "core_reset_sync.host_sync.reset_stage[2]", "host_reset_sync.reset_stage[2]", "ring_reset_sync.reset_stage[2]"]
reason = "each domain's synchronized reset, synchronized again where another domain must see it, and the host side's block of the core reset, synchronized into the core as its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["host_if.request_fifo.entry", "host_if.snoop_fifo.entry"]
to = ["lookup.c1"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["host_if.response_fifo.header"]
to = ["host_if.response_fifo.host_rsp_status", "host_if.response_fifo.host_rsp_tag"]
reason = "response header FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["ring_node.core_value", "ring_node.bridge_data", "ring_node.bridge_write", "ring_node.bridge_address"]
reason = "register access data held stable through the ring bridge's four-phase handshake"
