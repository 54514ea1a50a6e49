include = ["signoff/cerise_rdoq.limits.toml", "signoff/$revision.toml"]
name = "cerise_rdoq-$revision"
design = "design.json"

[vars]
revision = "base"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cerise_rdoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cerise_rdoq_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every plain flop for its scan twin after the floorplan and stitches the chains later; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released by the two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, so the tester drives the resets directly and holds them still"

# Register crossing
[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "status_acknowledge_reg"]
reason = "request and status acknowledge toggles from hclk, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "status_request_reg", "u_config_receive.word_needed_reg"]
reason = "acknowledge and status request toggles and the word needed level from clk, each into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["transfer_word*"]
reason = "the configuration word is held from its request toggle until acknowledged, and clk captures it behind a clock gate enabled from the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["status_word*"]
reason = "the status word is held from its request toggle until acknowledged, and hclk captures it behind a clock gate enabled from the synchronized toggle"

# Coverage
[[coverage.exclude]]
module = "cerise_config_receive"
text = ["default: begin"]
reason = "the capture machine uses state codes 0 to 2 and no input leads to code 3, so its recovery branch to IDLE is unreachable"
