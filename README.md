# CLOVERDALE-TMR

CLOVERDALE-TMR is the timer queue of a multi-tenant DPU. It keeps one deadline heap of 127
timers for each tenant, takes arm and cancel commands from the work-queue engine on its west
edge and sends an expiry event with the timer's cookie to the completion engine on its east
edge. Four hardened partitions (`tmr_part`) hold the heaps, six tenants each, in a pipelined
seven-level heap. The top (`tmr_top`) holds the min-tree over the tenant roots, the credit gate,
the grant stage, the SEC-DED cookie table, the expiry FIFO and the AHB-Lite registers. The
target is ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Routed top level](runs/tmr_top_route.png)

Status: the repaired RTL (design review I26 to I31 and I35) is signed off at both levels in
one run of `make signoff SIGNOFF_FLAGS=--record` on `3199a7b`, from the cached builds of
both levels. Its figures are below. Release 1.1 (`74cad5d`) was the last release; what is open
is under Status.

## Targets and results

Figures come from the `make signoff` run on `3199a7b` (record *Layout after the RTL
repair*, section Top on the cut-write repair): the two whole runs, flat timing, bus plan, port
budgets and the other project checks of that run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.176 ns at SS, hold at FF | setup +7.1 ps at SS, hold +7.6 ps at FF, both modes | partition's whole run |
| core clock, top | 1.176 ns at SS, hold at FF | setup +5.9 ps at SS, hold +15.3 ps at FF; output hold +55.1 ps at FF in both modes | top's whole run |
| flat timing, both levels | no violation at SS and FF | setup +5.9 ps at SS, hold +4.9 ps at FF, no endpoint unconstrained | `make checks-flat-timing` |
| arm latency | at most 10 cycles | 9, on RTL and netlists | bench `+test=latency`, `make checks-gatesim-levels` |
| expiry latency | at most 20 cycles | 13, on RTL and netlists | bench `+test=latency`, `make checks-gatesim-levels` |
| command rate | one every 2 cycles | 2.000 cycles a command | bench `+test=workload` |
| event rate | one every 2 cycles | 2.000 cycles an event | bench `+test=workload` |
| static IR drop | 0.5% a partition, 1.5% the top | partition 0.41% (VDD), 0.33% (VSS); top 1.13% and 1.13% | both whole runs |
| slew | 320 ps | 0 pins over at both levels (worst 274.1 and 285.6 ps) | both whole runs |
| gate simulation | every start, all ones included | passes at both levels, 24 of 24 | both whole runs |
| scan shift | every chain of both levels | passes, 4 partition and 20 top chains | `make checks-scan-shift` |
| port register skew | 58.8 ps at SS | partition 28.3 ps; top 21.1 ps | both whole runs |
| port budgets | each partition in all four copies | every group passes; core reset 207.0 ps of 440 at worst | `make checks-port-budgets` |
| DRC, LVS | no error beyond a stock block's | 0 markers beyond stock at both levels (top: 188 of 936 windows); LVS clean and 0 router markers at both levels | both whole runs |
| SLVT share | at most 28% of cells | partition 17.5%, top 17.6%, whole block 17.5% | `make checks-slvt-share` |
| partition utilization | 52% | 51.4% routed | `make checks-utilization` |
| plain channels | at most 10 um | spine 9.96 um | `make checks-channels` |
| die area | at most 14,500 um2 (partition), 88,500 um2 (top) | 14,422.7 and 87,981.0 um2 | both whole runs |
| coverage | 90% of lines and branches | 100% and 100% at both levels | both whole runs |
| mutants | 26 of 30, 14 of 20 | top 27 and 15; partition 28 and 19 with its unit bench | both whole runs |

Figures that rest on the typical-only SRAM Liberty, on the partition's timing models or on
the specification's SRAM currents are estimates.

## Size

The plan estimated about 24,000 cells a partition, 17,000 at the top and 113,000 in all. The
built block holds 180,607 cells in all.

| level | plan | synthesized | placed and routed | units that make the difference |
|---|---|---|---|---|
| partition | about 24,000 | 31,843 | 32,904 | heap levels 0 to 2 in flops, handle state with its bitmaps and generations |
| top | about 17,000 | 45,253 | 48,991 | min-tree over 24 roots, AHB registers with both images, grant stage, credit gate |

The routed top holds 3,738 cells more than synthesis gave it: the clock trees, the repair
of hold and long nets, and the spine's repeaters.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/models/` holds own models of the kit SRAMs |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/unit/` | the partition's own unit testbench |
| `formal/` | proof of the saturating due key |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis (ORFS) and own Tcl stages per level, project checks |
| `scripts/` | floorplan check, four-state reset check, scan shift, SLVT and utilization, bus plan and port budget checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes, bus plan |
| `handoff/` | the small hand-off views of both levels and their manifest (generated by `make handoff-copy`) |
| `runs/` | run table and records |

## Tools

The flow needs the machine's EDA tools on the PATH: OpenROAD-flow-scripts (in `$FLOW_HOME`,
default `/opt/orfs/flow`, with its ASAP7 platform), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, SymbiYosys with Z3, KLayout, and the sign-off command `signoff`.
`build/` is created by the first make run; a working checkout may make it a link to a cache
folder.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off bench, coverage and
mutants on both levels, the key unit proof and the four-state reset check, the partition
through global placement (failing on an unconstrained endpoint, an unmatched constraint, an
illegal macro or an unconnected supply), detailed placement of both levels, `signoff run
--early` on both placed levels, and the floorplan check with its damaged case.

`make signoff` rebuilds the partition to GDS and its views (`make tmr_part-handoff`), the
top's floorplan and grid, and the feed points of both runs from that grid (`make
power-sources`). The partition's whole `signoff run` then goes on while the rest of the top
is built (`make tmr_top-final`), and the top's whole run follows. The project's own checks
come last, on the final databases: the latency bounds on the final netlists of both levels
together (`make checks-gatesim-levels`), flat timing across both levels (`make
checks-flat-timing`), the bus plan against the routed top
(`make checks-bus-plan`), the partition's port budgets in all four placements (`make
checks-port-budgets`), scan shift through every chain of both levels, the four-state reset
check, the SLVT share, the partition utilization, the channel widths and the key unit proof.
It takes several hours and fails unless every step passes. `make signoff
SIGNOFF_FLAGS=--release` judges both whole runs at the release bars. `make checks-negative`
runs each own check on its damaged case in `tests/cases/`, where it must fail.

`make handoff` builds the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC by mode, the partition's port budgets and a manifest) into
`build/handoff`. `make handoff-copy` copies the small views into `handoff/`, where sign-off's
`rebuilt` check compares them with a fresh build. The hand-off stops unless every timing
model's clock tree paths agree with its own arcs and the top's `clk` tree covers the
partition's. `make handoff-clock-tree` runs that check on the committed models.

The sign-off command `signoff` judges every check that it names, and only its `SIGNOFF PASS`
counts as signed off. The project's scripts cover what it does not measure. Nothing in the
repository wraps or repeats its checks.

## RTL freeze

The RTL was frozen at commit `048f718`. Four changes have been made since. At `96baefd` the
partitions' reset register is cleared by the reset synchronizer's output, so the partitions
enter reset with `rst_n` (the top's gate simulation from the all-ones start had failed). At
`98f0c8f` four faults were repaired at their causes (design review I26 to I29): the credit
reload on a weight change, the waits of purges and due timers under a command stream, the
status copy in a core reset, and ports that a reset reached without a clock edge. Each has a
test that failed before the change. At `8deeb56` the grant stage lets other partitions' pops
pass a held first candidate for up to 15 slots before it asks for an empty command slot,
since the top's whole run had missed its goal of 2 cycles a command (design review I31). At
`e8cddd4` and `dd3dcf2` the data-phase write of the AHB registers is also gated by the raw
`hresetn`, so a write cut by the fabric reset does not land (I35); its test failed before the
change. The block is laid out again from synthesis for these changes, with no ECO patch. Later RTL changes
need a reason from a report, a review finding or a failing test, given in the commit message.

| item | value |
|---|---|
| tenants | 6 a partition (`TENANTS_PER_PART`), 24 in all |
| partition outline | 132.192 x 109.104 um (core 131.328 x 108.000 um) |
| top outline (die) | 381.564 x 230.580 um, 87,981 um2 |
| west strip, centre column, spine | 7.56 um, 45.04 um, 9.96 um |

The partition core is sized for 52% utilization from its synthesized area, and the die
follows from four partitions, the strips that the top's units need and the two cookie macros
(*CLOVERDALE-TMR specification*, section Floorplan).

## Status

`signoff/pending` is empty. `make signoff SIGNOFF_FLAGS=--record` on `3199a7b` ends with
`SIGNOFF PASS tmr_part: 29 passed` and `SIGNOFF PASS tmr_top: 30 passed`, and every
project check passes (record *Layout after the RTL repair*). The whole block draws 187.5 mW
on the workload at TT. It reused the builds of both levels, so its time is that of the two
whole runs and the checks. Each of the five repairs since release 1.1 (design review I26 to
I29 and I35) has a bench test that failed before it, and the grant stage change (I31)
restored 2.000 cycles a command.

The top's ECO now balances the clock branches on the extracted nets (I37). The tree stage
balances them on the placement estimate, and on the routed top the strips came up to 60 ps
early and the partitions 13 ps early, which failed the port register skew and the
partitions' hold budgets before the ECO delayed them.

Release 1.1 (`74cad5d`) was made by `make signoff
SIGNOFF_FLAGS=--release` in a clean worktree with an empty `build/`, in 3 h 38 min. The
release bars have not been judged on the repaired RTL, and `make signoff` has not been run
from an empty `build/` on it.

The top builds the same from every checkout. Its global route repairs on one thread from the
incremental route's start through hold repair, and its ECO restarts an attempt that stops on
a pin without an access point and buffers pins that the extracted nets read over the slew
limit. Three checkouts gave the same global route database, routed parasitics, netlist and
views (design review I24).

Every stage script of both levels opens through `flow/common/stages.tcl`, which also holds
what the levels run alike (opening a stage, global and detailed route, extraction and the
stage reports), and both levels call ORFS synthesis and their stage recipes through shared
make functions. Repeats left in the flow are the two levels' stage lists in their make files,
which name different stages, and the partition's view script beside the top's typical view
script. The SRAM wrappers and models repeat each other too.

Weaknesses of the bench remain. The root-window refusal and the key's 2^27-tick wrap are
covered by the key unit proof only. The top bench alone catches the partition's mutants
exactly at the release bars, and three forward-compare terms are caught only by the
partition's unit bench (`runs/mutants.rst`). The cut-write case of `+test=fabric_reset`
catches the fault only with `clk` near `hclk` or faster: over `clk` periods of 0.9 to 4.3 ns
it missed it at 2.5 and 4.3 ns. It does not cover a cut write to a weight. The bound of 34
slots on a first candidate's wait (interface, Rate and order) is derived by reasoning and not
proved; a monitor copy of the bench measured at most 16 slots over the 12 runs. A write whose
data phase ends at the very `hclk` edge at which `hresetn` falls can still land in part
(integration notes, Resets).
