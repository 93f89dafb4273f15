include = ["signoff/hollyford_bls.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# The flow links each stage's result in build/flow; -D flow=FOLDER judges
# the results of another run
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/10_final.odb"
gds = "$flow/10_final.gds"

# Modes, functional first. Outside scan test the reset pins reach the
# handshake outputs through the asynchronous clear of the synchronizers'
# output flops, which OpenSTA follows only with preset and clear arcs enabled.
[[mode]]
name = "func"
sdc = ["constraints/modes/func.sdc"]
vars = { sta_preset_clear_arcs_enabled = "1" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/modes/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/modes/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/modes/mbist.sdc"]
vars = { sta_preset_clear_arcs_enabled = "1" }

# Macros: the kit's abstracts and typical views, with our own models
[[macro]]
name = "fakeram7_2048x39"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib" }
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk flops to core_clk flops"

# Resets: asserted asynchronously, released by a synchronizer of two stages
# and an output flop in their own domain. Scan test bypasses the core and ring synchronizers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "the core reset clears u_core_rst_sync at once and is released on the third core_clk edge, through two stages and an output flop"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "mbist"]
reason = "the ring reset clears u_ring.u_ring_rst_sync at once and is released on the third ring_clk edge, through two stages and an output flop"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
reason = "the TAP reset clears u_tap.u_trst_sync at once, whose output clears the TAP flops asynchronously, and is released on the third tap_tck edge, through two stages and an output flop; the TAP has no test bypass"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "in scan test the synchronizers pass the pin straight to the synchronous resets, and the tester changes it only between capture cycles"

# Register ring handshake: request and acknowledge through two-flop
# synchronizers, address, data and read data held while they are up
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.req_q_reg"]
to = ["u_ring.u_req_sync.stage1_reg"]
reason = "the ring node's request, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_regs.ack_q_reg"]
to = ["u_ring.u_ack_sync.stage1_reg"]
reason = "the core's acknowledge, held until the request drops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.write_q_reg", "u_ring.u_node.addr_q*", "u_ring.u_node.wdata_q*"]
reason = "held by the node while its request is up; the core takes them only after u_ring.u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.rdata_q*"]
reason = "held by the core while its acknowledge is up; the node takes it only after u_ring.u_ack_sync shows the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_regs.irq_q_reg"]
to = ["u_ring.u_irq_sync.stage1_reg"]
reason = "a level interrupt from the flag registers, which drives ring_irq from the ring side"

# TAP to core: the MBIST start request and its echo, the TAP's reset state,
# the macro mask held beside the request
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req_q_reg"]
to = ["u_tap.u_start_sync.stage1_reg"]
reason = "the MBIST start request, held until the core echoes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_start_sync.stage2_reg"]
to = ["u_tap.u_ack_sync.stage1_reg"]
reason = "the core's echo of the start request, which clears the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.in_reset_q_reg"]
to = ["u_tap.u_reset_state_sync.stage1_reg"]
reason = "Test-Logic-Reset, a level that clears the core's copy of the mask and stops a running test"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mask_q*"]
reason = "the macro mask, static while the start request is up; the core takes it on the edge of u_tap.u_start_sync"

# Core to TAP: MBIST done and the result held behind it
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q_reg"]
to = ["u_tap.u_done_sync.stage1_reg"]
reason = "MBIST done, a level that stays up until the next start"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q_reg", "u_mbist.fail_macro_q*", "u_mbist.fail_addr_q*"]
reason = "the MBIST result, which no longer changes once done is up; the TAP captures it only after u_tap.u_done_sync shows done"

# Test mode
[[crossing]]
scheme = "static"
from = ["u_tap.test_mode_q_reg*"]
reason = "the SCAN instruction sets test mode before a scan test and holds it throughout, and every mode's SDC holds it by case analysis"

# Own benches for mutants that the locked bench cannot reach
[[extra_bench]]
top = "sever_neighbor_tb"
files = ["tests/mutants/sever_neighbor_tb.sv"]
plusargs = ["+case=sever_neighbor"]

[[extra_bench]]
top = "orphan_word_tb"
files = ["tests/mutants/orphan_word_tb.sv"]
plusargs = ["+case=orphan_word"]

# Own benches for faults that the locked bench does not reach
[[extra_bench]]
top = "pop_plan_tb"
files = ["tests/cases/pop_plan_tb.sv"]
plusargs = ["+case=skewed_frees", "+case=single_stack", "+case=level_pair", "+case=two_stacks"]

[[extra_bench]]
top = "full_rate_tb"
files = ["tests/cases/full_rate_tb.sv"]
plusargs = ["+case=uniform_rate +verilator+seed+1", "+case=bank_share +verilator+seed+1", "+case=nearly_full_share +verilator+seed+2", "+case=uniform_reclaim +verilator+seed+1"]

[[extra_bench]]
top = "severed_tail_tb"
files = ["tests/cases/severed_tail_tb.sv"]
plusargs = ["+case=severed_tail", "+case=tail_parity +bist_fault=g_desc[0].u_ram:1:12:1"]

[[extra_bench]]
top = "stack_cut_tb"
files = ["tests/cases/stack_cut_tb.sv"]
plusargs = ["+case=stack_cut"]

[[extra_bench]]
top = "walker_share_tb"
files = ["tests/cases/walker_share_tb.sv"]
plusargs = ["+case=starve", "+case=burst"]

[[extra_bench]]
top = "parity_live_tb"
files = ["tests/cases/parity_live_tb.sv"]
plusargs = ["+case=single +bist_fault=g_desc[0].u_ram:1:2:0", "+case=pair +bist_fault=g_desc[0].u_ram:1:2:0", "+case=deq_total +bist_fault=g_desc[2].u_ram:1:14:0"]
