# CLOVERDALE-TMR

CLOVERDALE-TMR is the timer queue of a multi-tenant DPU. It keeps one deadline heap of 127
timers for each tenant, takes arm and cancel commands from the work-queue engine on its west
edge and sends an expiry event with the timer's cookie to the completion engine on its east
edge. Four hardened partitions (`tmr_part`) hold the heaps, six tenants each, in a pipelined
seven-level heap. The top (`tmr_top`) holds the min-tree over the tenant roots, the credit gate,
the grant stage, the SEC-DED cookie table, the expiry FIFO and the AHB-Lite registers. The
target is ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Routed top level](runs/tmr_top_route.png)

Status: release 1.1 is commit `74cad5d`, signed off at both levels in one run of `make
signoff SIGNOFF_FLAGS=--release` from an empty `build/`. Its figures are below. The RTL has
since been repaired (`98f0c8f` and `8deeb56`, design review I26 to I31), and the block is
being laid out again with it; what is open is under Status.

## Targets and results

Figures come from the release 1.1 run (record *Release runs*), on the RTL before the repair at
`98f0c8f`, and flat timing, bus plan and port budgets from its project checks. Its partition and top are the builds whose whole runs
are recorded in *Partition sign-off run* (fifth run) and *Top sign-off run* (sixth run).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.176 ns at SS, hold at FF | setup +14.7 ps at SS, hold +10.6 ps at FF, both modes | `runs/tmr_part_signoff.rst` |
| core clock, top | 1.176 ns at SS, hold at FF | setup +8.1 ps at SS, hold +15.3 ps at FF; output hold +3.8 ps at FF in shift mode | `runs/tmr_top_signoff.rst` |
| flat timing, both levels | no violation at SS and FF | setup +8.1 ps at SS, hold +3.8 ps at FF, no endpoint unconstrained | `runs/flat_timing.rst` |
| arm latency | at most 10 cycles | 9, on RTL and netlists | bench `+test=latency`, `runs/gatesim.rst` |
| expiry latency | at most 20 cycles | 13, on RTL and netlists | bench `+test=latency`, `runs/gatesim.rst` |
| command rate | one every 2 cycles | 2.000 cycles a command | bench `+test=workload` |
| event rate | one every 2 cycles | 2.000 cycles an event | bench `+test=workload` |
| static IR drop | 0.5% a partition, 1.5% the top | partition 0.41% (VDD), 0.33% (VSS); top 0.66% and 0.65% | both whole runs |
| slew | 320 ps | 0 pins over at both levels (worst 282.2 and 284.6 ps) | both whole runs |
| gate simulation | every start, all ones included | passes at both levels, 24 of 24 | both whole runs, `runs/gatesim.rst` |
| scan shift | every chain of both levels | passes, 4 partition and 20 top chains | `make checks-scan-shift`, `runs/checks.rst` |
| port register skew | 58.8 ps at SS | partition 23.0 ps; top 16.3 ps | both whole runs |
| port budgets | each partition in all four copies | every group passes; core reset 370.4 ps of 440 at worst | `make checks-port-budgets` |
| DRC, LVS | no error beyond a stock block's | 0 markers beyond stock at both levels (top: 183 of 912 windows); LVS clean and 0 router markers at both levels | both whole runs |
| SLVT share | at most 28% of cells | partition 16.6%, top 18.6%, whole block 17.2% | `make checks-slvt-share` |
| partition utilization | 52% | 51.3% routed | `make checks-utilization` |
| plain channels | at most 10 um | spine 9.96 um | `make checks-channels` |
| die area | at most 14,500 um2 (partition), 88,500 um2 (top) | 14,422.7 and 87,532.8 um2 | both whole runs |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `runs/coverage.rst` |
| mutants | 26 of 30, 14 of 20 | top 27 and 15; partition 29 and 19 with its unit bench | `runs/mutants.rst` |

Figures that rest on the typical-only SRAM Liberty, on the partition's timing models or on
the specification's SRAM currents are estimates.

## Size

The plan estimated about 24,000 cells a partition, 17,000 at the top and 113,000 in all. The
built block holds 180,874 cells in all (release 1.1).

| level | plan | synthesized | placed and routed | units that make the difference (synthesized cells) |
|---|---|---|---|---|
| partition | about 24,000 | 32,421 | 33,297 | heap levels 0 to 2 in flops (12,797), handle state with its bitmaps and generations (9,153) |
| top | about 17,000 | 45,334 | 47,686 | min-tree over 24 roots (20,449), AHB registers with both images (8,480), grant stage (4,964), credit gate (4,255) |

The routed top holds 2,352 cells more than synthesis gave it: the clock trees, the repair of
hold and long nets, and the spine's 257 repeaters (record *Top routing, ECO and final
database*).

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

`signoff/pending` is empty. The RTL repair (`98f0c8f`) and the grant stage change (`8deeb56`)
pass the bench, coverage and mutants at both levels (top 27 of 30 and 15 of 20, partition 28
of 30 and 19 of 20 with its unit bench). The top's layout on them is not finished, so `make
signoff` has not yet been run on them (record *Layout after the RTL repair*):

* The partition was rebuilt from synthesis. Its global route repairs slew to 75% of the
  limit, since one 64-load net had read 353.7 ps against 320 ps once extracted. Its whole run
  ends `SIGNOFF PASS` with 29 checks passed, also when run again on `8deeb56`: setup +7.1 ps
  at SS, hold +7.6 ps at FF, 32,904 cells and 2.000 cycles a command.
* The first top on the partition's final views (RTL `98f0c8f`) was routed: flow setup +5.3
  ps and hold +8.8 ps. Its whole run failed three checks, each now mended: the configuration
  image's crossing to the new `weight_load` register was unlisted, `scan_out[19]` missed
  shift-mode hold by 19 ps at FF when timed against `clk`, and the workload run read 2.013
  cycles a command against the goal of 2 (design review I31 and I32). Flat timing also
  counted one unconstrained data pin (I33).
* The next top, on `8deeb56`, overflowed at global route in the 5.4 um west strip (I34), so
  the strip is now 7.56 um and the die 381.35 x 230.58 um. On that floorplan the top routed
  with flow setup +5.6 ps and hold +10.5 ps, and flat timing of both levels passes (setup
  +5.6 ps at SS, hold +5.0 ps at FF). Its views are in `handoff/tmr_top`, and `make
  handoff-clock-tree` passes on them.
* The top's whole run on that build fails `electrical` on one pin: an AOI21x1 of the min-tree
  drives 23.24 fF at FF against its limit of 23.04 fF. The flow's extraction gives that net
  20.3 fF, so no repair saw it. `levels` fails too, since the partition's whole run predates
  `8deeb56`. Every other check passes, the workload included (2.000 cycles a command). The
  ECO is to judge capacitance with a margin on the extracted nets, then `make signoff`
  follows, which runs the partition again.

Release 1.1 (`74cad5d`) was made by `make signoff
SIGNOFF_FLAGS=--release` in a clean worktree with an empty `build/`, in 3 h 38 min. The
partition's whole run ends `SIGNOFF PASS` with 30 checks passed, the top's with 31 and the
lock compared, and every project check passes (`runs/release.rst`).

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
partition's unit bench (`runs/mutants.rst`).
