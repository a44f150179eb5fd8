include = ["signoff/madiun.limits.toml"]
design = "design.json"
patience = 4

# The flow's output folder, which a trial run may name with -D pnr=FOLDER
[vars]
pnr = "build/madiun"

[files]
synth = "$pnr/1_synth.v"
odb = "$pnr/6_final.odb"
gds = "$pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/madiun.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/madiun.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/madiun.sdc"]
vars = { SDC_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["flow/sdc/madiun.sdc"]
vars = { SDC_MODE = "bist" }

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# TEST-MODE PORT BUDGETS
# The tester drives and samples the port pins on test_clk with the board
# budgets of the functional mode. In bist the uplink transmit pins carry the
# static BIST status and have a load but no clocked budget.
[[timing.port]]
name = "p0_tx*"
modes = ["bist"]
load_ff = 10000

[[timing.port]]
name = "p*_tx*"
modes = ["bist", "shift", "capture"]
output_ns = [0.0, 8.0]
load_ff = 10000

[[timing.port]]
name = "p0_rx*"
modes = ["bist", "shift", "capture"]
input_ns = [2.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "p*_rx*"
modes = ["bist", "shift", "capture"]
input_ns = [2.0, 9.0]
driver = "sg13g2_buf_4"

[[timing.macro_pin]]
name = ["u_pad_p*_tx*/pad"]
reason = "The output pads drive the board's 10 pF, beyond their Liberty limits (2.1 to 6.5 pF and 1.2 ns by corner) but within their delay tables, which reach 15 pF."

# SCAN
[[inserted]]
hold = { "sg13g2_sdfrbpq_1/SCE" = 0 }
ports = ["p0_txd", "p1_txd", "p2_txd", "p3_txd"]
stage = "layout"
reason = "Scan flops are swapped in and stitched after synthesis, and the chain ends are wired to the scan inputs of the output muxes on pN_txd[3:0]."

[[inserted]]
hold = { "sg13g2_slgcp_1/SCE" = 0 }
ports = []
stage = "synthesis"
reason = "Synthesis gives each enable a clock gate whose test enable is scan_en, which holds the gate open in shift only; the RTL's registers load on their enables alone."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_if_n"]
modes = ["func", "bist"]
reason = "Both resets are asserted asynchronously and released through two-flop synchronizers in each clock domain."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_if_n"]
modes = ["shift", "capture"]
reason = "In the scan modes the resets bypass their synchronizers to every flop, and the tester holds them released while test_clk runs."

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "The mode pins change only while both resets are asserted, or between capture and shift while no clock edge is applied."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_crt.u_core_reset_sync.q_reg", "u_core.u_crt.u_if_reset_sync.q_reg"]
reason = "Each domain's synchronized reset is carried into the other domain, where it clears that side of every queue and handshake."

[[crossing]]
scheme = "synchroniser"
from = ["*.write_*", "*.read_*"]
to = ["*.g_write_sync*", "*.g_read_sync*"]
reason = "Gray-coded pointers of the elastic queues, one bit changing per push or pop. Synthesis may keep the top bit under its binary name, which is equal."

[[crossing]]
scheme = "qualified"
from = ["*.entry*"]
reason = "A queue word is read only after the synchronized write pointer has passed it."

[[crossing]]
scheme = "synchroniser"
from = ["*.request_reg", "*.acknowledge_reg", "*.toggle_reg"]
reason = "Toggle handshakes for the quasi-static port settings and for counter events."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_qm.*"]
to = ["*.u_ready_sync.meta_reg"]
reason = "The queue manager's ready flag, which rises once the free list is built, is synchronized into each port's interface clock."

[[crossing]]
scheme = "qualified"
from = ["*.hold*"]
reason = "Port settings are held stable from the request toggle until its acknowledge returns."

# POWER
# The workload run marks its sustained-load window with two figures.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Core power at the workload, pads left out: release 2.0's target for
# functional clock gating, a third below release 1.1's 67.5 mW.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 45.0

# FAULTS
# The database faults spoil a copy of the flow's output, and make -o keeps
# make from rebuilding the stage that they spoil.
[[fault]]
name = "shift_groups_same_phase"
build = "FAULT_DB=$pnr/6_final.odb openroad -no_init -no_splash -exit tests/faults/shift_groups_same_phase.tcl"
command = "make -o $pnr/6_final.odb scan-sim SCAN_DB=$pnr/6_final.odb SCAN_ACTIVITY="
says = "FAIL scan_sim: 4 of 16 chains failed (chains 4 5 6 7)"
needs = ["$pnr/6_final.odb"]

[[fault]]
name = "scan_chain_crosses_group"
build = "FAULT_DB=$pnr/6_final.odb openroad -no_init -no_splash -exit tests/faults/chain_crosses_group.tcl"
command = "make -o $pnr/6_final.odb check-chains SCAN_DB=$pnr/6_final.odb"
says = "FAIL  chain 0 stays in group 0 on the core tree (1 flops outside)"
needs = ["$pnr/6_final.odb"]

[[fault]]
name = "cut_through_word_late"
patch = "tests/faults/cut_through_late.patch"
fails = "bench"

[[fault]]
name = "ungated_pattern_unmatched"
patch = "tests/faults/txd_pattern_unmatched.patch"
command = "make synth"
says = "FAIL synth_ungated: n:*.u_tx.txd_reg* matches no flop"

# The mutant runs cannot hold the reads, so the directed run answers for the
# patch's own line: undone, the held frames run dry again.
[[fault]]
name = "tx_margin_fix_undone"
patch = "tests/faults/tx_margin_fix_undone.patch"
command = "make tx-margin"
says = "FAIL the present unpacker with reads held on port mask 1 did not pass"

# The directed runs answer for the mends of release 2.2, which no
# mutant of the locked bench reaches: undone, each run fails again.
[[fault]]
name = "cut_through_rate_undone"
patch = "tests/faults/cut_through_rate_undone.patch"
command = "make directed"
says = "FAIL cut-through rate rule: 1 of 31 retrain spacings"

[[fault]]
name = "uplink_enable_undone"
patch = "tests/faults/uplink_enable_undone.patch"
command = "make directed"
says = "FAIL uplink enable: no answer to request 2"

[[fault]]
name = "cut_through_start_late"
patch = "tests/faults/cut_through_start_late.patch"
command = "make directed"
says = "FAIL cut_through_start: port 0 wrote the first byte of 12 of 12 cut-through starts"

# The patched grid is rebuilt from the floorplan through global placement,
# where CI runs the floorplan check. The check reads the scan stage's
# database too, for the starting utilization.
[[fault]]
name = "tm2_strap_pair_close"
patch = "tests/faults/tm2_strap_pair.patch"
build = "make -o $pnr/2_floorplan.odb -o $pnr/2_floorplan.stamp ci-flow PNR_OUT=$pnr PNR_THREADS=3"
command = "make -o $pnr/5_1_gpl.odb check-floorplan PNR_OUT=$pnr CHECK_DB=$pnr/5_1_gpl.odb"
says = "FAIL  TopMetal2 supply lines keep the wide-line spacing"
needs = ["$pnr/2_floorplan.odb", "$pnr/4_scan.odb", "$pnr/5_1_gpl.odb"]

# BENCHES AT OTHER BANK COUNTS
# The bench drives the core at the ends of the NUM_BANKS range. These
# benches count for coverage, but they never see a mutant, because the
# mutated design is the top at eight banks.
[[extra_bench]]
top = "madiun_tb"
files = ["tb/ref_model.sv", "tb/madiun_tb.sv"]
defines = { MADIUN_BANKS = 6 }
plusargs = ["+test=banks +seed=21", "+test=basic +seed=22", "+test=errors +seed=23"]

[[extra_bench]]
top = "madiun_tb"
files = ["tb/ref_model.sv", "tb/madiun_tb.sv"]
defines = { MADIUN_BANKS = 10 }
plusargs = ["+test=banks +seed=31", "+test=basic +seed=32", "+test=errors +seed=33"]

# TRANSMIT MARGIN AT THE ARBITER'S BOUND
# Each run holds every read of one egress port for 7 cycles at the bank
# arbiters, through modules bound into the bank slices and ports. The mutant
# build flattens the design, so nothing is bound there and the runs check
# only the frames at the pins. tests/tx_margin/run.sh runs the bench without
# hold_optional, so that a missing hold fails there.
[[extra_bench]]
top = "tx_margin_tb"
files = ["tb/ref_model.sv", "tests/tx_margin/tx_margin_tb.sv"]
plusargs = ["+hold=1 +seed=1 +hold_optional=1", "+hold=2 +seed=2 +hold_optional=1", "+hold=4 +seed=3 +hold_optional=1", "+hold=8 +seed=4 +hold_optional=1"]
