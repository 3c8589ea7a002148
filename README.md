# CLOVERDALE-TMR

CLOVERDALE-TMR is the timer queue of a multi-tenant DPU. It keeps one deadline heap of 127
timers for each tenant, takes arm and cancel commands from the work-queue engine on its west
edge and sends an expiry event with the timer's cookie to the completion engine on its east
edge. Four hardened partitions (`tmr_part`) hold the heaps, six tenants each, in a pipelined
seven-level heap. The top (`tmr_top`) holds the min-tree over the tenant roots, the credit gate,
the grant stage, the SEC-DED cookie table, the expiry FIFO and the AHB-Lite registers. The
target is ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Routed top level](runs/tmr_top_route.png)

Status: the fourth build (partition built at commit `b3b68da`, top at `a352c1d`; later
commits change records, documents, the make orchestration and, at `04ab9d3`, the top's grid
stage; later fixes to the top's stitch order, the partition's reset tree and the channel
check are described under "Status"). The partition is signed off (`SIGNOFF PASS`, 30 checks passed). The top is not: its
fourth whole run ends `SIGNOFF FAIL` on static drop from the spine band's rails, whose fix is
in the grid stage and needs a new top build, and is open on one scan-hop setup endpoint
(-17.2 ps). See "Status" below.

## Targets and results

Figures come from the partition's fourth whole run and the top's fourth whole run (records
*Partition sign-off run* and *Top sign-off run* in `runs/`) and the project's checks on the
same final databases (`make signoff-checks`). Both whole runs are the steps of `make
signoff` on this build, which reused stages built earlier, not a run from an empty `build/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.176 ns at SS, hold at FF | setup +11.4 ps at SS, hold +3.8 ps at FF, both modes | `runs/tmr_part_signoff.rst` |
| core clock, top | 1.176 ns at SS, hold at FF | setup -17.2 ps at SS (1 endpoint, a scan hop), hold +8.5 ps at FF, both modes, a miss | `runs/tmr_top_signoff.rst` |
| flat timing, both levels | no violation at SS and FF | setup -17.2 ps at SS (the same scan hop), hold +2.8 ps at FF, a miss | `runs/flat_timing.rst` |
| arm latency | at most 10 cycles | 9, on RTL and netlists | bench `+test=latency`, `runs/gatesim.rst` |
| expiry latency | at most 20 cycles | 13, on RTL and netlists | bench `+test=latency`, `runs/gatesim.rst` |
| command rate | one every 2 cycles | 2.000 cycles a command | bench `+test=workload` |
| event rate | one every 2 cycles | 2.000 cycles an event | bench `+test=workload` |
| static IR drop | 0.5% a partition, 1.5% the top | partition 0.41% (VDD), 0.33% (VSS); top 8.34% and 7.98% at the spine band's rails, a miss | both whole runs |
| slew | 320 ps | 0 pins over at both levels | both whole runs |
| gate simulation | every start, all ones included | passes at both levels | both whole runs, `runs/gatesim.rst` |
| scan shift | every chain of both levels | passes, 4 partition and 20 top chains | `make checks-scan-shift`, `runs/checks.rst` |
| port register skew | 58.8 ps at SS | partition 21.2 ps; top 43.2 ps | both whole runs |
| port budgets | each partition in all four copies | root and result buses pass; core reset 2.1 ps over in two copies, a miss | `make checks-port-budgets` |
| DRC, LVS | no error beyond a stock block's | 0 markers beyond stock at both levels (top: 183 of 912 windows); LVS clean and 0 router markers at both levels | both whole runs |
| SLVT share | at most 28% of cells | partition 16.7%, top 20.1%, whole block 17.5% of 176,539 cells | `make checks-slvt-share` on the final databases |
| partition utilization | 52% | 51.2% routed | `runs/tmr_part_signoff.rst` |
| plain channels | at most 10 um | spine 9.96 um | `make checks-channels` on the final top |
| die area | at most 14,500 um2 (partition), 88,500 um2 (top) | 14,422.7 and 87,532.8 um2 | both whole runs |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `runs/coverage.rst` |
| mutants | 26 of 30, 14 of 20 | top 27 and 15; partition 29 and 19 with its unit bench | `runs/mutants.rst` |

Figures that rest on the typical-only SRAM Liberty, on the partition's timing models or on
the specification's SRAM currents are estimates.

## Size

The plan estimated about 24,000 cells a partition, 17,000 at the top and 113,000 in all. The
built block has 4 x 33,209 cells in the partitions and 47,584 at the top, 180,420 in all
(fourth build).

| level | plan | synthesized | placed and routed | units that make the difference (synthesized cells) |
|---|---|---|---|---|
| partition | about 24,000 | 32,421 | 33,209 | heap levels 0 to 2 in flops (12,797), handle state with its bitmaps and generations (9,153) |
| top | about 17,000 | 45,334 | 47,584 | min-tree over 24 roots (20,449), AHB registers with both images (8,480), grant stage (4,964), credit gate (4,255) |

The routed top adds about 2,300 hold buffers and 270 long-net drivers to its synthesized
cells (record *Top routing, ECO and final database*).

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
come last, on the final databases: flat
timing across both levels (`make checks-flat-timing`), the bus plan against the routed top
(`make checks-bus-plan`), the partition's port budgets in all four placements (`make
checks-port-budgets`), scan shift through every chain of both levels, the four-state reset
check, the SLVT share, the partition utilization, the channel widths and the key unit proof.
It takes several hours and fails unless every step passes. `make checks-negative` runs each
own check on its damaged case in `tests/cases/`, where it must fail.

`make handoff` builds the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC by mode, the partition's port budgets and a manifest) into
`build/handoff`. `make handoff-copy` copies the small views into `handoff/`, where sign-off's
`rebuilt` check compares them with a fresh build.

The sign-off command `signoff` judges every check that it names, and only its `SIGNOFF PASS`
counts as signed off. The project's scripts cover what it does not measure. Nothing in the
repository wraps or repeats its checks.

## RTL freeze

The RTL was frozen at commit `048f718`. One change has been made since, at commit `96baefd`:
the core reset stage is cleared by the reset synchronizer's output, so the partitions enter
reset with `rst_n`. Its reason is a failing test, the top's gate simulation from the all-ones
start in the second whole run, where the partitions left reset in the first cycle. Later RTL
changes need a reason from a report, a review finding or a failing test, given in the commit
message.

| item | value |
|---|---|
| tenants | 6 a partition (`TENANTS_PER_PART`), 24 in all |
| partition outline | 132.192 x 109.104 um (core 131.328 x 108.000 um at 51.6% utilization) |
| top outline (die) | 379.728 x 230.580 um, 87,558 um2 |
| centre column, spine | 45.36 um, 9.96 um |

The partition core is sized for 52% utilization from its synthesized area, and the die
follows from four partitions, the strips that the top's units need and the two cookie macros
(*CLOVERDALE-TMR specification*, section Floorplan).

## Status

Open items, each with its figure and cause, are in `signoff/pending`. The partition's fourth
whole run passes. The top's fourth whole run (`runs/tmr_top_signoff.rst`) leaves these open:

- Static drop: 8.34% (VDD) and 7.98% (VSS) at `clkbuf_part`. The spine band's rows abutted
  the rows of the strips and the centre column, and pdngen drew V1 arrays on the band's
  pieces of those rails only. The grid stage now stops the band rows ten sites short
  (`04ab9d3`), and every piece then gets its array; the top must be built again.
- Setup: -17.2 ps at SS on the scan hop from `scan_in[16]` to the head of chain 16, an AHB
  register of the fabric clock about 230 um away. The same hop fails flat timing. The stitch
  order now starts every chain in the core clock's domain (`989bf2b`, checked at the stitch
  stage); the top must be built again.
- Port budgets: the core reset input misses its 440 ps by 2.1 ps in two copies. The
  partition's reset fanned out through a buffer chain; its global route stage now builds a
  tree (`17bebfd`, +10.3 ps at global route against +2.2 ps), and the partition must be built
  again.
- The hand-off views in `handoff/` are this build's, so a build of the current code differs
  from them until they are copied again.
- `make signoff` has not been run whole from an empty `build/`, and release 1.0 is not made.
- Bench weaknesses: the root-window refusal and the key's 2^27-tick wrap are covered by the
  key unit proof only, and the partition's mutants meet the bar only with its unit bench
  (`runs/mutants.rst`).
