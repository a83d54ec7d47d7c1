Full run 4: clock trunks, the reset bound and stage margins
===========================================================

``SIGNOFF_ARGS=--record make signoff NUM_CORES=8`` (detailed route at its
default of 8 threads) in a clean clone of commit 5583eb3 with an empty build
folder, started 17:32 and through the sign-off run at 21:14 (3 h 42 min). The
sign-off run wrote runs/signoff.csv.

.. image:: full4_final.png

*The final layout (layout_picture.tcl on 6_final.odb of this run).*

Changes since full run 3
------------------------

- Both clocks get trunks built from the strip ahead of the tree builder
  (flow/clock_trunks.tcl): core_clk as a binary tree of BUFx24 from a buffer at
  the port to eight taps of equal wire length and depth, fe_clk as two lines of
  equal length to the port groups at the ends, with side taps for the few
  registers between. The builder passes through the trunk nets (``set_cts_config
  -skip_nets``) and builds and balances only below the taps and the clock gates.
  Clock gates are swapped to ICGx4, which drives the gated subtree's root with
  the same input load. Nothing is buffered on the clock after balancing.
- The flow bounds each reset port to the first stage of every reset
  synchronizer by the shift mode's 1 ns with its 100 ps input delay.
- The tree and global-route stages repair setup to their margins in the set-up
  table (60 and 75 ps; global route was 40), hold repair keeps 20 ps of setup.
- Per-mode stage reports (flow/mode_report.sh) after the tree, global route and
  the final stage.
- Detailed route at 8 threads instead of 12.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 260, 151 and 884 s
     - 126,285 cells (19,781 flops), the same die as full run 3
   * - clock tree with scan stitching
     - 841 s
     - 19 trunk nets, 13 taps; the balancer added 79 delay buffers on
       core_clk and 12 on fe_clk; clock slew 74.7 ps (core) and 40.0 ps (fe)
       with no clock pin over 90 ps (placement estimate); SRAM leads 40.0 to
       60.5 ps at FF; port groups within 3.7 ps of their means; 5,797 hold
       buffers; func setup -4.6 ps (``ref_data`` into the decoder), shift
       +24.7 ps, hold +14.6 ps
   * - global route
     - 1,567 s
     - no overflow (17.03% of the resources); setup repaired to +61.9 ps
       before hold repair, 1,436 hold buffers; func +25.9 ps, shift +53.6 ps,
       hold +12.3 ps
   * - detailed route (8 threads)
     - 6,719 s
     - violations by iteration 37,120, 3,944, 2,336, 54, 2, 2, 0; 626,338 um
       of wire, 1.29 million vias; peak memory 42.3 GB (41.3 GB in the
       router's own count)
   * - final report and GDS
     - 1,107 s
     - routed func setup +22.9 ps, shift +75.1 ps, hold +6.0 ps on the final
       extraction (per-mode report)
   * - sign-off run
     - about 25 min
     - SIGNOFF FAIL: 27 checks pass, clocks fails on one pin (below)

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 562 s
   FAIL  clocks       14 of 16 items passed, 976 s
           fail slew/func/TT: 69.914 ps (at most 60), g_slice[2].u_slice/u_fir/update_word[5]$_DFF_P_/CLK; 1 of 19132 pins over
   PASS  rtl          7 of 7 items passed, 1478 s
   SIGNOFF FAIL gokyo_clic (not signed off): 27 passed; failed: clocks

The pending list of this run's commit had no row for clocks, since full run 3's
port skew row was taken out for the new trees, so the one miss reads FAIL. It
is now listed (``gokyo_clic:clocks:slew/*/TT``), and ``signoff run --only
clocks`` on the same layout with that row reads the check as open. One register clock pin of
19,132 is over the typical corner's 60 ps. The tree is built and checked
against the SDC's 90 ps at SS, which is the only limit the flow sees; no stage
holds the register pins to the typical limit.

.. list-table:: Full run 3 against full run 4 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Full run 3
     - Full run 4
   * - func setup at SS, TT, FF (ps)
     - -46.8, +100.1, +143.5
     - +22.9, +159.5, +213.0
   * - shift setup at SS, TT, FF (ps)
     - -117.3, +173.8, +336.2
     - +75.1, +266.9, +372.6
   * - hold at FF, both modes (ps)
     - +6.0
     - +6.0
   * - core_clk port register skew at SS, TT, FF (ps, limit 50)
     - 61.8, 44.6, 34.9
     - 20.6, 20.2, 19.7
   * - clock skew, sign-off's figure (ps)
     - 303.1
     - 53.8
   * - clock slew at the registers at TT (ps, limit 60)
     - 56.3
     - 69.9 (one pin)
   * - mean clock arrival core_clk at SS and FF (ps)
     - 479.1, 285.0
     - 456.0, 297.7
   * - mean clock arrival fe_clk at SS and FF (ps)
     - 417.0, 249.5
     - 332.7, 219.4
   * - hold buffers (tree, global route)
     - 8,291, 1,525
     - 5,797, 1,436
   * - placed cells, cell area (um2), utilization
     - 135,194, 19,451, 55.1%
     - 129,698, 19,135, 54.4%
   * - power at TT on the workload (mW), of which clock
     - 101.7, 17.1
     - 103.5, 19.3
   * - static IR drop VDD, VSS
     - 1.41%, 1.60%
     - 1.42%, 1.60%
   * - detailed route time, peak memory
     - 4,187 s at 12 threads, 44.9 GB
     - 6,719 s at 8 threads, 42.3 GB

The worst functional path at SS is now a reference input (``ref_data`` into
``u_front/u_decoder/open_request``), whose input carries hold buffers because
the decoder's registers sit later than the mean arrival that the port budgets
count from. The reset crossing that missed by 117.3 ps has +75.1 ps.

Failed or not checked
---------------------

- The clock slew at TT on one pin, above.
- Detailed route at 8 threads peaked at 42.3 GB against 44.9 GB at 12: memory
  follows the routed design, not the thread count, and the 8 threads cost 42
  minutes. The aim of about 38 GB is not met.
- The hand-off views were not part of this commit's ``make signoff``.
- Own checks: reset, scan shift (8 chains), layout, clock slew (85.5 ps at SS),
  front-end port balance (6.9 ps) and margins pass, each bad input refused;
  capacitance fails at 67.9%.
- The power figure counts each SRAM twice: the Liberty's pin power (about
  2.8 mW each) and the specification's 3 mW estimate, which the sign-off
  command adds per instance.
