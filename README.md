# CLOVERDALE-TMR

CLOVERDALE-TMR is the timer queue of a multi-tenant DPU. It keeps one deadline heap of 127
timers for each tenant, takes arm and cancel commands from the work-queue engine on its west
edge and sends an expiry event with the timer's cookie to the completion engine on its east
edge. Four hardened partitions (`tmr_part`) hold the heaps, six tenants each, in a pipelined
seven-level heap. The top (`tmr_top`) holds the min-tree over the tenant roots, the credit gate,
the grant stage, the SEC-DED cookie table, the expiry FIFO and the AHB-Lite registers. The
target is ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Top level after detailed placement](runs/tmr_top_place.png)

The design is **not signed off**. The partition is routed to GDS and its whole sign-off run
fails only on the items in `signoff/pending`; the top has a clock tree and its routing stages
are scripted but not yet run through. See "Status" below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 1.176 ns | partition WNS +35.8 ps, top WNS +25.5 ps at detailed placement (ideal clocks) | `runs/tmr_part_pins_m4.rst`, `runs/tmr_top_place.rst` |
| top after global route | | WNS -27.0 ps, no overflow (before the `evt_ready` register) | `runs/tmr_top_place.rst` |
| partition, routed, extracted | no violation at SS and FF | WNS +12.8 ps at SS, hold +5.1 ps at FF (flow's extraction) | `runs/tmr_part_route.rst` |
| top after the clock tree | | WNS +20.8 ps at SS, hold +9.4 ps at FF, on the routed partition views | `runs/tmr_top_cts.rst` |
| arm latency | at most 10 cycles | 9 | bench `+test=latency` (sign-off bench item) |
| expiry latency | at most 20 cycles | 13 | bench `+test=latency` |
| command rate | one every 2 cycles | 2.000 cycles a command | bench `+test=workload` |
| event rate | one every 2 cycles | 2.000 cycles an event | bench `+test=workload` |
| SLVT share | at most 28% of cells | 17.8% of the whole block (routed partition 17.0%, placed top 20.2%) | `runs/checks.rst` |
| partition utilization | 52% | 51.6% routed (48.6% at placement) | `runs/checks.rst` |
| plain channels | at most 10 um | spine 9.96 um | `runs/tmr_top_place.rst` |
| die aspect | about 1.6:1 | 379.73 x 230.58 um, 1.65:1 | `runs/tmr_top_place.rst` |
| cells | about 113,000 | 177,354 (4 x 33,235 routed, 44,414 placed top), over the estimate | `runs/checks.rst` |
| macros | 47 | 47 (11 a partition, 3 at the top) | |
| static IR drop | 1.5% top, 0.5% partition | partition 5.0% (VDD) and 4.5% (VSS) in the whole run, 1.78% with the denser grid now in the flow, a miss; top not yet measured | partition sign-off run, `signoff/pending` |
| DRC, LVS | clean | partition: DRC and LVS pass, 3 router spacing markers at SRAM pins | partition sign-off run |

Figures that rest on the typical-only SRAM Liberty or on the partition's placed timing model
are estimates.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/models/` holds own models of the kit SRAMs |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/unit/` | the partition's own unit testbench |
| `formal/` | proof of the saturating due key |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis (ORFS) and own Tcl stages per level, project checks |
| `scripts/` | floorplan check, four-state reset check, scan shift, SLVT and utilization |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes, bus plan |
| `runs/` | run table and records |

## Tools

The flow needs the machine's EDA tools on the PATH: OpenROAD-flow-scripts (in `$FLOW_HOME`,
default `/opt/orfs/flow`, with its ASAP7 platform), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, SymbiYosys with Z3, KLayout, and the sign-off command `signoff`.
`build/` is created by the first make run; a working checkout may make it a link to a cache
folder.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off bench on both
levels and the top's mutants, the partition through global placement (failing on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply),
detailed placement of both levels, `signoff run --early` on both placed levels, and the
floorplan check with its damaged case.

Other targets: `make synth`, `make place`, `make tmr_part-route`, `make tmr_part-final`,
`make tmr_part-handoff`, `make views`, `make checks` and `make checks-negative` (the project's
own checks and their failing cases).

## Status

- `tmr_part`: routed, GDS written, whole sign-off run gives SIGNOFF OPEN (setup +7.1 ps at SS,
  hold +3.1 ps at FF, `runs/tmr_part_signoff.rst`). Open: static IR drop (the SRAMs are fed
  through too few V4 cuts under the M5 straps). The flow now draws the M5 and M6 straps every
  2.7 um, which read 1.78% in a scratch rebuild against the 0.5% limit, and that grid has not had
  a whole run. Three M4 spacing markers at SRAM read-data pins also stay open.
- `tmr_top`: placed and clock tree built; global route, detailed route, fill, ECO and GDS are
  scripted (`make tmr_top-final`) but have not completed, so the top has had no whole sign-off
  run and no IR figure.
- Not yet written: the flat timing script across both levels, and the netlist simulations of
  the latency bounds (gatesim runs inside the partition's sign-off run and passes there).
- The RTL is not frozen and coverage is not in CI yet.
- Bench weaknesses: ECC correction cannot be injected; the root-window refusal and the key's
  2^27-tick wrap are covered by the key unit proof only; the partition's mutants meet the bar only
  with its unit bench (`runs/mutants.rst`).
