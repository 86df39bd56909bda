# Gourdon-MLAA sign-off, the part that both speed grades share

# The generated platform holds only the RVT and LVT cells, so a cell of any
# other flavour fails the layout checks.
[platform]
lef = [
    "build/platform/lef/asap7_tech_1x_201209.lef",
    "build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
]
gds = [
    "build/platform/gds/asap7sc7p5t_28_R_220121a.gds",
    "build/platform/gds/asap7sc7p5t_28_L_220121a.gds",
]

# Macros
[[macro]]
name = "fakeram7_64x256"
lef = "build/platform/lef/fakeram7_64x256.lef"
lib = { typical = "build/platform/lib/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "build/platform/lef/fakeram_256x64.lef"
lib = { typical = "build/platform/lib/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/lef/fakeregfile_64x64.lef"
lib = { typical = "build/platform/lib/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after the first global placement"

# Register write data
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register is wider than 12 bits, so the upper write-data bits are not stored"

# Settings into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bundle_req"]
gated_by = ["u_cfg_reset.reset_4_n"]
reason = "request of the four-phase settings handshake, two flops into clk_core, held low while the register block is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.bundle_taken"]
reason = "acknowledge of the settings handshake, two flops into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bundle_enable", "u_regs.bundle_threshold", "u_regs.bundle_height", "u_regs.bundle_restore"]
reason = "holding copy of the settings, which changes only while request and acknowledge are low and is taken on the synchronized request"

# Software core reset into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_reset_request"]
gated_by = ["u_cfg_reset.reset_4_n"]
reason = "software core reset request, held two clk_cfg cycles, two flops into clk_core, held low while the register block is in reset"

# Status out of the core
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.settings_valid"]
reason = "settings-valid flag, two flops into clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.strip_toggle"]
stages = 3
reason = "strip-done toggle, three flops into clk_cfg, one more than the settings-valid flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.sample_req"]
reason = "request of the status handshake, two flops into clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.sample_ack"]
gated_by = ["u_cfg_reset.reset_4_n"]
reason = "acknowledge of the status handshake, two flops into clk_core, held low while rst_cfg_n is low and high while cfg_rst alone holds the register block"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.sample_valid", "u_cdc.sample_active", "u_cdc.sample_count"]
reason = "status sample, loaded only while request and acknowledge are both low, held from the request until the acknowledge across a core reset, and taken on the synchronized request"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "resets asserted asynchronously and released through their own synchronizers, also in scan shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "resets asserted asynchronously and released through their own synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset.reset_4_n"]
reason = "the register block's synchronous reset holds the settings request, the status acknowledge and the software core reset request low at the inputs of their synchronizers into clk_core, and reaches that domain through those synchronizers alone"
