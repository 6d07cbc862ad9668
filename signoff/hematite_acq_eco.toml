include = ["signoff/hematite_acq_eco.limits.toml", "signoff/hematite_acq.limits.toml"]
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/hematite_acq/synth/hematite_acq.v"
def = "build/hematite_acq/eco/final.def"
gds = "build/hematite_acq/eco/final.gds"

# LIBRARY
# The kit's own Liberty in libs.ref, cell revision 0.1.4, as synthesis and the layout flow read it. Without these
# entries the sign-off takes the layout platform's older copy of the cell library. The SRAMs have no -40 C view, so
# their -55 C one serves the fast corner, as in the layout flow.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# VIEWS
# The layout flow reads the kit's own technology LEF, whose generated via rules (viaTop1Array, viaTop2Array) the
# flow platform's copy names otherwise, so the flow's DEF reads back only against the kit's LEF.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["build/hematite_acq/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_writer.half_full", "u_sequencer.half_release"]
reason = "four-phase handshake of each buffer half, one level a side, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.smp_restart_req", "u_sequencer.smp_restart_ack", "u_sequencer.core_restart_req", "u_writer.core_restart_ack"]
reason = "restart handshakes after a reset of one domain, held levels taken by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.capture_enable"]
reason = "capture enables are static levels from a register, taken bit by bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.overrun_gray"]
reason = "overrun counts are Gray coded, so one bit changes at a time, and are taken bit by bit"

[[crossing]]
scheme = "qualified"
from = ["u_writer.half_first", "u_writer.half_window"]
to = ["u_sequencer.grid_first", "u_sequencer.grid_window", "u_sequencer.grid_half"]
reason = "window headers have no reset and are held from before the full flag rises until release returns. They are loaded, and a channel's two window numbers compared, only under the synchronized full flags"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "reset pins reach only their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass the synchronizers and drive each domain directly, and the tester holds them still while the chains shift"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "register accesses are whole words, so the two low byte-address bits are ignored"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into eight chains after global placement"

# POWER
[power]
workload = "test=workload"

# REGISTER PAIRING
[[retimed]]
registers = ["g_lane*.u_lane.tag_valid*", "g_lane*.u_lane.cand_valid", "g_lane*.u_lane.cand_last"]
reason = "the RTL reader merges equal stages of each lane's candidate tag pipeline, while synthesis keeps every stage as written, so these registers do not pair by name; the project's equivalence step proves the synthesized and placed netlists equal to the RTL, and the final netlist is proved equal to the synthesized one"

# REVISION B AGAINST THE BASE
# The prediction ports move to the north edge and their port buffers
# (input68 for pred_ready, output155 to output219 for the record) follow them
# into the top row below the new pins, and fill is laid again around them.
# Every other cell, pin and the whole clock tree must match.
[frozen]
start = "build/hematite_acq/layout/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = [
  "pred_*", "input68", "output155", "output156", "output157", "output158", "output159",
  "output160", "output161", "output162", "output163", "output164", "output165", "output166",
  "output167", "output168", "output169", "output170", "output171", "output172", "output173",
  "output174", "output175", "output176", "output177", "output178", "output179", "output180",
  "output181", "output182", "output183", "output184", "output185", "output186", "output187",
  "output188", "output189", "output190", "output191", "output192", "output193", "output194",
  "output195", "output196", "output197", "output198", "output199", "output200", "output201",
  "output202", "output203", "output204", "output205", "output206", "output207", "output208",
  "output209", "output210", "output211", "output212", "output213", "output214", "output215",
  "output216", "output217", "output218", "output219"
]
reason = "revision B moves the 66 prediction ports to the north edge and their port buffers below them; nothing else may change"
