Spine legs and the repeater band
================================

The third whole run of the top left 8 pins over the 320 ps slew limit at SS. Their nets, read
on the final database with the run's own parasitics (``report_net``, SPEF of the run):

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - pin over the limit
     - slew at SS, ps
     - net
   * - ``u_intake/c_cmd[62]/SI``
     - 380.7
     - ``spine_drive_6`` (BUFx12f, centre column) to a scan input in the west strip, 152 um,
       46.1 fF of wire
   * - ``u_fabric_reset/_6_/A2``, ``_5_/B``
     - 365.0
     - ``scan_mode`` from its port, unbuffered, to eight loads from the south to the north
       end of the centre column
   * - ``spine_mouth_17/A`` and three more mouths
     - 322.4 to 339.9
     - ``input2812`` (BUFx12f, west strip) to the repeater at the centre column's mouth,
       137 um, 33.4 fF and 4.6 kOhm of wire
   * - ``u_intake/in_cmd[60]/SI``
     - 320.0
     - a scan hop from the centre column to the west strip

The drivers' own output slew was 11 ps, so the wire set the slew. Every such leg crosses the
spine over a partition's width, 132 um, where the spine held no row and so no buffer.

Three attempts
--------------

1. Closing M2 over the two spine segments at global route, so that the legs take M4 and M6.
   Not judged at routing: global route of the top on the third build's partition views, with
   the new placement, read the command registers' scan enables at 456 ps, a leg from the
   centre column to the west strip that no driver can mend, and ``scan_mode`` at 494.5 ps,
   whose group buffers then stood at the partitions' centres.
2. A band of four rows (1.08 um) in the middle of the spine, made after the taps and before
   the grid, under the spine's placement blockages. A tap under a blockage fails the
   placement check (``DPL-0004``, 30 taps), so the band now gets its taps at global route,
   after the blockages are lifted. A BUFx12f halfway along each spine segment, for nets whose
   loads all stand across the spine: global route read one pin over the limit, a scan hop
   from the west strip with two loads beside its driver (332.5 ps).
3. The same band, with the loads of every net that stand across the spine from its driver
   moved to a BUFx12f halfway along each segment they cross, one chain for each column
   (``repeat_in_spine`` in ``flow/tmr_top/global_route.tcl``), and ``scan_mode`` fed through
   a chain of BUFx12f with a relay every 60 um (``buffer_static_port``).

.. list-table:: Global route of the top, on the third build's partition views (6 threads)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - attempt 1 (``tmr_top_global_route_m2_closed``)
     - attempt 2 (``tmr_top_global_route_spine_band``)
     - attempt 3 (``tmr_top_global_route_spine_chains``)
   * - pins over 320 ps at SS
     - 11 or more (the report's first lines); 456.3 ps on the scan enables
     - 1 (332.5 ps)
     - 0
   * - spine repeaters
     - none (218 at the mouths)
     - 218
     - 257
   * - WNS / hold, ps
     - -7.9 / +18.5
     - -0.7 / +15.8
     - -0.5 / +15.4
   * - port register skew, ps
     - 21.6
     - 19.3
     - 18.0
   * - overflow
     - 0
     - 0
     - 0

The spine stays a routing channel: the floorplan check counts a gap that holds only buffers
as a plain channel at the top, so both halves of the spine are still measured (9.96 um).

The third attempt went on through detailed route and the ECO on the same views (run
``tmr_top_trial_eco_rounds``, 6 threads): routed -46.7 ps, three swap passes to -6.6 ps,
sizing and 22 changed cells rerouted in the first round; the second round read +3.8 ps on
the first round's extraction and ended at +5.0 ps, hold +7.7 ps, with no pin over the slew,
capacitance or fanout limits in the final stage's extraction. The top of the fourth build
was then built on the partition's new views with the same scripts (record *Top sign-off
run*, fourth run).
