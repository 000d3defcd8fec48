# Dandenong-CORR sector partition, ECO 1: implementation
include = "signoff/corr_sector_eco1.limits.toml"
design = "build/eco1/designs/corr_sector_eco1.json"

[files]
synth = "build/eco1/synth/corr_sector/corr_sector.v"
def   = "build/corr_sector/eco1/8_eco.def"
gds   = "build/corr_sector/eco1/corr_sector.gds"

# The ECO starts from release 1.1's routed sector. Its ports, pin shapes,
# pin order and outline stay as they were.
[frozen]
start  = "build/corr_sector/base/7_route.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 1 is a functional change inside the sector; the top's abstract of the sector must not change"

# Modes, with func first as the main mode
[[mode]]
name = "func"
sdc  = ["constraints/corr_sector/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/corr_sector/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/corr_sector/mbist.sdc"]

# Scan pins reach the top's scan ports unregistered, so they get the top's
# 16 ns and 2 ns of channel wire, in scan_shift only
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["scan_shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Every functional port is registered on both sides of the partition edge,
# and the top's register and channel wire take 2.5 ns on each side
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

# SRAMs of the kit
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["model/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "model/sram/corr_sram_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["model/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "model/sram/corr_sram_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# The echo buffer's SRAM stands in the top's RTL, which the testbench runs
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["model/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "model/sram/corr_sram_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Scan flops replace the plain flops after the floorplan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Event flag bits 7:1 are reserved by the event format, and the sector's
# reset and clock gates take test mode from the top, so test_mode stands
# on the partition edge for the scan interface alone
[[allow]]
what   = "unread_input"
names  = ["ph_data[1]", "ph_data[2]", "ph_data[3]", "ph_data[4]", "ph_data[5]", "ph_data[6]", "ph_data[7]", "test_mode"]
reason = "reserved event flag bits and the scan interface's test_mode, which the sector does not read"
