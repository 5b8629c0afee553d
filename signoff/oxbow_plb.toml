# ============================================================================
# oxbow_plb.toml
# Sign-off configuration of the page-list builder
# ============================================================================

include = "signoff/oxbow_plb.limits.toml"
design = "design.json"

[vars]
platform = "build/platform/asap7_m7"
results = "build/flow/results/asap7/oxbow_plb/eco"

# ---------------------------------------------------------------- files
[files]
synth = "build/synth/oxbow_plb.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# ---------------------------------------------------------------- platform
# Every view comes from the seven-layer copy of the kit that the flow uses.
[platform]
lef = ["$platform/lef/asap7_tech_1x_201209.lef",
       "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$platform/gds/asap7sc7p5t_28_L_220121a.gds",
       "$platform/gds/asap7sc7p5t_28_R_220121a.gds",
       "$platform/gds/asap7sc7p5t_28_SL_220121a.gds"]

# ---------------------------------------------------------------- corners
# The kit's corners, with the extraction rules of the seven-layer stack
[[corner]]
name = "SS"
lib = ["$platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2[12]*",
       "$platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2[12]*",
       "$platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2[12]*"]
rcx = "$platform/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2[12]*",
       "$platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2[12]*",
       "$platform/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2[12]*"]
rcx = "$platform/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$platform/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2[12]*",
       "$platform/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_2[12]*",
       "$platform/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2[12]*"]
rcx = "$platform/rcx_patterns.rules"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc = ["constraints/oxbow_plb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oxbow_plb_shift.sdc"]

# ---------------------------------------------------------------- macros
# Both SRAMs have a typical view only. The kit ships no model of the 128x64
# and an OR-on-write model of the 256x128, so the project's own are used.
[[macro]]
name = "fakeram_256x128"
lef = "$platform/lef/fakeram_256x128.lef"
lib = "$platform/lib/NLDM/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$platform/lef/fakeram7_128x64.lef"
lib = "$platform/lib/NLDM/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- power
# Each rail is fed at its own M7 strap segments under its own bump
# footprints (50 um checkerboard), which the layout makes the rail's block
# pins, so the drop is judged from the bumps without separate sources.
# Power is taken over the workload run's sustained walks and reads, up to
# its read-only phase of short bursts.
[power]
mode = "func"
to_ns = "sustained_end_ns"

# ---------------------------------------------------------------- hand-off views
# The committed abstracts must equal a rebuild from the layout; make
# views-commit renews them.
[[rebuilt]]
committed = "views/oxbow_plb.lef"
built = "build/views/oxbow_plb.lef"

[[rebuilt]]
committed = "views/oxbow_plb_*.lib"
built = "build/views/oxbow_plb_*.lib"

# ---------------------------------------------------------------- scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_toggle*", "u_regs.ack_toggle*"]
reason = "register ring request and acknowledge toggles between clk_ring and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_word*", "u_regs.rsp_word*"]
reason = "request and response words held stable until the other side's synchronized toggle takes them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized into both clock domains"

# ---------------------------------------------------------------- structure
[[allow]]
what = "constant_output"
names = ["tbl_arsize", "tbl_arburst"]
reason = "every table read is a 64-byte INCR beat or burst, so the walker drives size 6 and burst type INCR on every request"

[[allow]]
what = "unread_input"
names = ["lst_araddr[0]", "lst_araddr[1]", "lst_araddr[2]", "lst_araddr[3]", "lst_araddr[4]", "lst_araddr[5]"]
reason = "each inbound beat returns the whole 64-byte line, so the byte offset within the line is ignored"

[[allow]]
what = "unread_input"
names = ["tbl_rid[3]", "tbl_rid[4]"]
reason = "with eight walk contexts the context number fits tbl_rid[2:0], so the walker never issues an ID with these bits set and never reads them"

# ---------------------------------------------------------------- goals
# Targets of the 1.0 GHz grade beside the locked limits, whose clk_core
# period is the longest allowed. Power is taken at the typical corner on
# the sustained workload with the spare cells in; its bound keeps the
# energy per cycle of the 875 MHz grade (87.0 mW x 1,000 / 875). Sign-off
# counts the spare cells as placed instances, so its cell bound is the
# grade's 86,000 functional cells plus the plan's 1,072 spare cells; the
# project's placed-cell check holds each count to its own bound.
[[goal]]
figure = "period_ns"
max = 1.000

[[goal]]
figure = "power_mw"
max = 99.4

[[goal]]
figure = "placed_cells"
max = 87072

# Back-to-back bursts of one to 32 beats of finished lists: one read beat a
# cycle with no group conflict, as the sustained workload asks
[[goal]]
figure = "bench_short_read_beats_per_kcycle"
min = 900

# Sustained PRP walks on slots 0 to 7 with early reads of the lists being
# written, beside reads of finished lists: the lowest of eight cases, in
# leaf and in read beats
[[goal]]
figure = "bench_early_leaf_beats_per_kcycle"
min = 900

[[goal]]
figure = "bench_early_read_beats_per_kcycle"
min = 900

# ---------------------------------------------------------------- faults
# Each RTL fault patches rtl/. Mutant 109 of the control draw is not here:
# with the wrap flag it changes no port (see the design review, V6), and
# the reuse run passes on it.
[[fault]]
patch = "tests/faults/scoreboard_2_1.patch"
fails = "bench:run/test=reuse,seed=4,ring_phase_ps=525,ring_period_ps=8000,held_read_opens,period_ns=1.0"

[[fault]]
patch = "tests/faults/release_mask_bit5_set.patch"
fails = "bench:run/test=errors,seed=3,ring_phase_ps=275,ring_period_ps=8000,period_ns=1.0"

[[fault]]
patch = "tests/faults/large_page_ignored.patch"
fails = "bench:run/test=errors,seed=3,ring_phase_ps=275,ring_period_ps=8000,period_ns=1.0"

[[fault]]
patch = "tests/faults/ring_fixed_phase.patch"
fails = "bench:run/test=ring,seed=11,ring_phase_ps=590,ring_period_ps=8000,phase_sweep,period_ns=1.0"

[[fault]]
patch = "tests/faults/read_path_2_3.patch"
fails = "bench:run/test=workload,seed=1,ring_phase_ps=900,ring_period_ps=8000,period_ns=1.0"
