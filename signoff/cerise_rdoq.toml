include = ["signoff/cerise_rdoq.limits.toml", "signoff/power_sources.toml", "signoff/$revision.toml"]
name = "cerise_rdoq-$revision"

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
reason = "asynchronous resets, which set the first two stages of their reset synchronizer; the domain's reset is a plain third stage, asserted and released at a clock edge, and the AHB slave's held-transfer flag also reads the hclk second stage"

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

# Bus bits that no register uses
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[15]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "bits 15:12 and 31:24 are reserved in every register and read 0 (interface, AHB-Lite registers); these are the ones that are also 0 in the ID value"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above 11, and the slave takes NONSEQ and SEQ transfers alike, so only HTRANS bit 1 is read (interface, AHB-Lite registers)"

# Coverage
[[coverage.exclude]]
module = "cerise_config_receive"
text = ["default: begin"]
reason = "the capture machine uses state codes 0 to 2 and no input leads to code 3, so its recovery branch to IDLE is unreachable"
