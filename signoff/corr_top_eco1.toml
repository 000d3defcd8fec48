# Dandenong-CORR top level, ECO 1: implementation
include = "signoff/corr_top_eco1.limits.toml"
design = "build/eco1/designs/corr_top_eco1.json"

[files]
synth = "build/eco1/synth/corr_top/corr_top.v"
def   = "build/corr_top/eco1/8_eco.def"
gds   = "build/corr_top/eco1/corr_top.gds"

# The ECO starts from release 1.1's routed top. Its ports, pin shapes, pin
# order and outline stay as they were.
[frozen]
start  = "build/corr_top/base/7_route.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 1 is a functional change inside the top; the chip's abstract of the block must not change"

# Modes: func first, as the main mode
[[mode]]
name = "func"
sdc  = ["constraints/corr_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/corr_top/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/corr_top/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/corr_top/mbist.sdc"]

[[mode]]
name = "sectors_off"
sdc  = ["constraints/corr_top/sectors_off.sdc"]

# frame_ready stands beside frame_start, on the same budget
[[timing.port]]
name      = "frame_ready"
modes     = ["scan_shift", "scan_capture"]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "frame_ready"
modes     = ["func", "mbist", "sectors_off"]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# In stuck-at capture the tester drives the reset pins as data, on the scan
# pins' budget, so their release is timed by recovery and removal checks
[[timing.port]]
name      = ["rst_n", "rst_reg_n"]
modes     = ["scan_capture"]
input_ns  = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Outside scan shift the scan pins carry no data; they keep the event
# ports' share of the core period
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist", "sectors_off"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# The echo buffer SRAMs, and the sector's own SRAMs inside its abstract
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["model/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "model/sram/corr_sram_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["model/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "model/sram/corr_sram_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["model/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "model/sram/corr_sram_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# The TAP's MBIST runs of the patched bench: one DR scan after tck stood
# still through the end of a run, a poll over every tck phase of the end,
# a start with tck stopped after Update-DR, and a capture and a start each
# met by rst_n
[[extra_bench]]
top      = "corr_tb"
files    = ["model/corr_model.sv", "build/eco1/src/tb/corr_tb_pkg.sv", "build/eco1/src/tb/corr_tb.sv"]
plusargs = ["+test=tappark +mbist_fail=000800 +sram_fault=u_sector2.u_accumulator.u_sram1:7",
            "+test=tappoll +mbist_fail=000800 +sram_fault=u_sector2.u_accumulator.u_sram1:7",
            "+test=tapstart",
            "+test=tapresetread +mbist_fail=000080 +sram_fault=u_sector1.u_accumulator.u_sram2:21",
            "+test=tapresetstart"]

# The sector partition after its ECO, placed four times, from its views
[[macro]]
name   = "corr_sector"
lef    = "build/corr_sector/eco1/views/corr_sector.lef"
gds    = "build/corr_sector/eco1/views/corr_sector.gds"
lib    = { slow = "build/corr_sector/eco1/views/corr_sector_slow.lib", typical = "build/corr_sector/eco1/views/corr_sector_typ.lib", fast = "build/corr_sector/eco1/views/corr_sector_fast.lib" }
report = "build/signoff/corr_sector_eco1/report.json"

# Scan flops replace the plain flops after the floorplan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Supply taps on TopMetal2, five a rail: VDD on the north edge, VDD_COR and
# VSS on the south edge west of the keep-out. They are the supply pins that
# the grid script makes, in microns.
[power]
sources.VDD = [["TopMetal2", 5.79, 2192.18], ["TopMetal2", 637.72, 2192.18], ["TopMetal2", 1278.52, 2192.18], ["TopMetal2", 1919.32, 2192.18], ["TopMetal2", 2558.91, 2192.18]]
sources.VDD_COR = [["TopMetal2", 263.76, 4.00], ["TopMetal2", 753.36, 4.00], ["TopMetal2", 1318.56, 4.00], ["TopMetal2", 1772.16, 4.00], ["TopMetal2", 2337.36, 4.00]]
sources.VSS = [["TopMetal2", 301.56, 4.00], ["TopMetal2", 791.16, 4.00], ["TopMetal2", 1244.76, 4.00], ["TopMetal2", 1809.96, 4.00], ["TopMetal2", 2299.56, 4.00]]

# ============================================================================
# Crossings
# ============================================================================

# Asynchronous inputs and the handshakes between clk_core, clk_reg and tck,
# each level taken through two stages in the receiving domain
[[crossing]]
scheme = "synchroniser"
from   = ["cor_pwr_ack"]
to     = ["u_power_seq.u_ack_sync.stage1"]
reason = "acknowledge of the SoC's power controller, asynchronous to clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.xfer_req", "u_reg_port.xfer_ack", "u_tap.start_req", "u_mbist.start_ack", "u_mbist.running", "u_mbist.refused", "u_mbist.done"]
reason = "four-phase request and acknowledge of the register port (clk_reg, clk_core) and of the MBIST start and status (tck, clk_core)"

# Held words, read in the receiving domain only once the handshake's
# synchronized level says they are stable
[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
to     = ["u_reg_port.access_we", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "register request held in clk_reg from the request until the acknowledge returns, taken in clk_core after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data held in clk_core until the request falls, taken in clk_reg after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail"]
to     = ["u_tap.fail_held", "u_tap.dr"]
reason = "MBIST results latched in clk_core before the run's done rises, taken in tck at the first edge of the synchronized done, into the held word and into a capture at that edge"

# Resets. In stuck-at capture the resets bypass their synchronizers and the
# tester drives them as data on the scan pins' budget, so they are timed
# there by recovery and removal checks instead.
[[crossing]]
scheme = "other"
modes  = ["scan_capture"]
from   = ["rst_n", "rst_reg_n"]
reason = "in test mode each reset acts straight from its pin; in capture the tester changes it 0 to 16 ns after a clk_core edge, and scan_capture times its recovery and removal"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
reason = "register port reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reg_port.core_alive"]
reason = "core-alive level, cleared at once by rst_n; its clk_reg copy is a two-stage synchronizer that rst_reg_n resets to 1, so it falls two or three clk_reg edges after rst_n"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset, which acts on the TAP directly and is released by the board while tck is stopped"

# The lockup latch that carries one of the top's chains from the clk_core
# tree to the clk_reg tree
[[allow]]
what   = "latch"
names  = ["scan_lockup_latch_0"]
reason = "lockup latch of a scan chain that crosses from the clk_core tree to the clk_reg tree"

# The record's zero fields leave the echo port from tie cells: the echo
# SRAMs store only the 42 information bits, and the read side adds the
# pixel, the sector and these zeros again
[[allow]]
what   = "constant_output"
names  = ["echo_data[10]", "echo_data[11]", "echo_data[12]", "echo_data[13]", "echo_data[14]",
          "echo_data[15]", "echo_data[18]", "echo_data[19]", "echo_data[20]", "echo_data[21]",
          "echo_data[22]", "echo_data[23]"]
reason = "bits 15:10 and 23:18 of an echo record are 0 by the interface specification (Table 2, echo record)"
