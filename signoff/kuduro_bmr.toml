include = "signoff/kuduro_bmr.limits.toml"
design = "design.json"

# The block has about 140,000 cells, so every tool gets three times its usual time
patience = 3

# A trial database elsewhere is judged with -D results=build/OTHER/results/asap7/kuduro_bmr/base
[vars]
results = "build/flow/results/asap7/kuduro_bmr/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
# One constraint file serves all three, and signoff sets SIGNOFF_MODE to the mode's name
[[mode]]
name = "func"
sdc = ["constraints/kuduro_bmr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kuduro_bmr.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kuduro_bmr.sdc"]

# SHIFT TIMING
# In shift the functional clocks run only the clock controllers, and every port is timed against scan_clk: the
# tester drives and strobes the pins 2 ns from its edges
[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 0.884
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 1.286
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The chains' last registers drive scan_out in every mode. Outside shift they are timed against their own domain
# clock with the budget of the sample outputs.
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.4]

# MACROS
# The kit's views serve layout and timing. The models are our own, since the kit's regfile model has other ports
# and its RAM model ORs every write into the old word.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_core_n"]
reason = "outside pins, asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["*wr_gray", "*rd_gray"]
reason = "Gray pointers of the recall and return FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["*flush_request", "*ack_delay"]
reason = "reset requests and their acknowledgements between the two domains"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_capture_sel"]
reason = "test configuration held for a whole test session"

[[crossing]]
scheme = "qualified"
from = ["u_return_fifo.entry*"]
reason = "return FIFO words, read only after the write pointer has passed its synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 16 chains after global placement"
