include = ["signoff/srs_chest.limits.toml", "signoff/srs_chest_slice_$slice_views.toml", "signoff/srs_chest_bumps.toml"]
design = "designs/srs_chest.json"

# The early run in CI has no slice views: -D slice_views=rtl takes the slice by its RTL ports alone.
# make chest-signoff sets slice_variant to eco once the slice's metal ECO has a layout.
# slice_run is the folder of the slice's own sign-off run on the same GDS, which the levels check
# reads: signoff run's default folder, or the release run's (flow/release.mk).
[vars]
slice_views = "built"
slice_variant = "base"
slice_run = "build/signoff/srs_slice"

[files]
synth = "build/flow_top/results/asap7/srs_chest/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/srs_chest/base/6_final.odb"
gds = "build/flow_top/results/asap7/srs_chest/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/srs_chest.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/srs_chest.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/srs_chest.sdc"]

# MEMORIES AND SLICES
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by placement"

# CROSSINGS
# doc/spec.rst, "Register file and crossings": a four-phase mirror channel (fabric to core) and a status
# channel (core to fabric), each a request and an acknowledge through two-flop synchronizers, with the
# data held stable while the request is up.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_mirror.request", "u_reg_mirror.acknowledge", "u_reg_mirror.status_request", "u_reg_mirror.status_acknowledge"]
reason = "the two channels' request and acknowledge, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_mirror.channel_value", "u_reg_mirror.channel_index", "u_reg_mirror.channel_kind"]
gated_by = ["u_reg_mirror.request"]
reason = "mirror channel word, loaded before the request rises and held until the acknowledge returns; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.matrix_hold_word", "u_ahb_regs.matrix_hold_addr"]
gated_by = ["u_reg_mirror.request"]
reason = "a committed matrix word and its address are held in the register file while the mirror channel carries the matrix transfer; the core writes the store on the synchronized request of that transfer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_mirror.status_data"]
gated_by = ["u_reg_mirror.status_request"]
reason = "status word, loaded with the status request and held until its acknowledge returns; the fabric side copies it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core_sync.stage"]
modes = ["func"]
reason = "asynchronous core reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_reset.u_fabric_sync.stage"]
modes = ["func"]
reason = "asynchronous fabric reset into its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_reg_mirror.u_core_reset_sync.first"]
modes = ["func"]
reason = "the core reset as a level into a sync_2ff on clk_fabric: while the fabric sees it low the mirror channel starts no transfer and drops a waiting matrix word, so MAT_ADDR never waits for a core reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["scan_capture"]
reason = "in scan mode srs_reset bypasses both reset synchronizers (test_mode), so the tester drives the resets straight to the registers and holds them static through capture"

# PORTS THAT THE DESIGN DOES NOT USE
# doc/interface.rst, "AHB-Lite slave": word transfers of any burst type, every transfer answered OKAY,
# hprot not used.
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every transfer OKAY: other sizes and unmapped addresses read zero and ignore writes"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "registers sit at word addresses; a transfer is taken on htrans[1] (NONSEQ or SEQ), so SEQ is served as NONSEQ and BUSY as IDLE; every burst is served as single transfers; hprot is not used"

[power]
mode = "func"
workload = "test=full_load"
