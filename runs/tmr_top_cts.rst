Top clock tree on the placed partition views
============================================

The top was synthesized again with the registered release strobe in the grant stage and
placed (``make tmr_top-place TMR_TOP_THREADS=6``), then given its clock tree
(``make tmr_top-cts``). The partition entered as the views written from its placed database,
since its routed views were not yet written. Those views decide most of what follows.

Placement
---------

With the release strobe registered, the evt_ready path is gone from the list. Detailed
placement reached WNS +55.2 ps at SS (against +25.5 ps before), with 44,414 cells,
5,835 um2 and 20.2% SLVT.

Partition insertion delay
-------------------------

The slow model gives the partition's clock pin a ``max_clock_tree_path`` of 761.5 ps (581 ps
falling) and a pin load of 647 fF (704 fF in the fast model). Both come from the placed
partition, whose clock is still one unbuffered net, and the routed partition's own tree has
about 150 to 340 ps of latency.

The first tree left the partition pins on the clock net, so that the tree builder balanced
them against the register tree. It inserted 66 delay buffers and clocked the top's flops up
to 2,020 ps, 900 ps after the partition's flops::

    Clock clk
     795.05         network latency u_part1/clk
            2020.75 network latency u_cookie/g_bank[1].u_sram/u_macro/clk
    -------------------------------
      WNS -494.2 ps, hold -334.8 ps before repair

The stage now holds the partition and SRAM clock pins apart. The register tree is built
alone, the SRAMs hang on leaf buffers of their own beside the nearest ungated leaf, and one
BUFx12 between the four partition pins, in the centre column at the spine, feeds them from the
clock port. Buffers are then added one at a time near the clock pin, ahead of whichever side
is early, until the partition flops (pin arrival plus the model's insertion delay) and the
mean arrival of the top's registers differ by under 15 ps at SS. On the placed views this
took 33 buffers ahead of the register root::

    partition insertion delay, slow model: 761.5 ps
    delay buffers at the root: 33
    slow: mean register arrival 1188.4 ps
    fast: mean register arrival 697.7 ps
    partition clock pins: arrival 426.8 ps (rise, latest corner)

The 427 ps at the partition pins is the BUFx12 driving four pins of 647 fF. On the routed
views the same loop will add few buffers or none.

Hold into the partition
-----------------------

The placed fast model's input hold arcs include the unbuffered clock net, so the first
repair met 985 hold misses, the worst -593.0 ps at ``u_part2/op_deadline[7]``. Repairing them
would have put thousands of buffers on the partition inputs for a model that is about to be
replaced. While the fast model's clock pin load is above 100 fF, the flow therefore leaves hold
into the partition pins out of its own repair (a session-only false path, never in the SDC),
and every other hold path is repaired as usual.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - placement
     - tree, before repair
     - tree, after repair
   * - WNS / TNS at SS, ps
     - +55.2 / 0
     - -210.2 / -26,213.1
     - -133.9 / -4,512.1
   * - worst hold at FF, ps
     - -9.1
     - -113.7 (partition inputs left out)
     - +7.3 (partition inputs left out)
   * - cells
     - 44,414
     - 44,860
     - 46,904

Setup repair inserted 416 buffers and resized 1,311 cells (1,121 of them to a faster Vt),
and SLVT rose to 21.5%. The stage took 1,294 s on six threads under a loaded machine, 200 s of
it in the balancing loop, which times the whole design after each buffer. The misses left are
on paths that start or end at the partition's model, above all the partition's chain outputs
to the scan ports on the south edge (``scan_out[3]``) and the root buses into the min-tree
keys. The BUFx12 that feeds the partition pins breaks its slew and load limits (3,021 ps,
2,830 fF) on the 647 fF pins of the placed model::

    max slew
    clkbuf_part/Y                         320.00 3021.46 -2701.46 (VIOLATED)

Global route, detailed route, fill, the ECO and the GDS are scripted
(``make tmr_top-final``). They were to follow on this database, but the partition's routed
views arrived first.

Routed partition views
----------------------

The partition's routed views arrived while the route ran: an insertion delay of 300.8 ps
(224.2 ps falling) and a clock pin of 13 fF. The floorplan stage reads them, so the top was
placed again from the floorplan and the tree stage started on them. Placement then read WNS
-321.3 ps at SS on one endpoint, a command port register (``u_intake/in_cmd[18]``) fed by a
NOR2x1 driving 24 fF at 393 ps of slew, where the first placement met with +55.2 ps. The placed
database is otherwise alike (44,144 cells, 5,850 um2, 20.5% SLVT, hold -19.5 ps before the
tree).

On these views the balancing loop started with the partition flops 83.0 ps after the top's
mean register arrival and added one buffer ahead of the register root, which left 12.4 ps.
Hold into the partition is repaired again, since the model's clock pin is now 13 fF::

    partition insertion delay, slow model: 300.8 ps
    delay buffers at the root: 1
    slow: mean register arrival 399.2 ps
    fast: mean register arrival 236.4 ps
    partition clock pins: arrival 110.8 ps (rise, latest corner)

Setup repair resized 51 cells and added 13 buffers, which also mended the port register,
and hold repair added 991 buffers. The stage took 213 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, routed partition views
     - placement
     - tree, before repair
     - tree, after repair
   * - WNS / TNS at SS, ps
     - -321.3 / -321.3
     - -387.7 / -619.0
     - +20.8 / 0
   * - worst hold at FF, ps (all paths)
     - -19.5
     - -48.1
     - +9.4
   * - cells
     - 44,144
     - 44,544
     - 45,551
   * - SLVT share
     - 20.5%
     - 20.3%
     - 19.9%
   * - register latency at SS after repair, ps
     -
     -
     - 175 to 429

Global route on this database had started when this record was written.

Not checked here: flat timing with the partition's netlist, and hold into the partition,
which waits for its routed views.
