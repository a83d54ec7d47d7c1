Full run 5: held clock leaves, the ECO in the chain, release 1.0
================================================================

``SIGNOFF_ARGS=--record make signoff NUM_CORES=8`` (detailed route at its
default of 8 threads) in a fresh clone of commit 1b0b911 with an empty build
folder, started 22:28 on 2026-12-25. The sign-off run ended at 02:15 and the
own checks at 02:24, 3 h 57 min after the start. The sign-off run
wrote runs/signoff.csv, and the same ``make signoff`` built the hand-off views.
This is the release run of release 1.0.

.. image:: full5_final.png

*The final layout (layout_picture.tcl on 6_final.odb of this run).*

Changes since full run 4
------------------------

- The tree stage holds every register within 30 um (x plus y) of its leaf
  buffer (flow/clock_leaves.tcl). Full run 4 missed the 60 ps register clock
  slew at TT on one register of slice 2's FIR window gate, 83 um from its leaf
  buffer, and the builder had left leaf buffers up to 50 um from the median of
  their registers. The step moved 104 leaf buffers and 33 registers and added
  4 leaf buffer copies. The farthest register went from 87.3 to 29.9 um, and
  the worst register clock-pin slew of the slow-corner estimate from 72.3 to
  45.4 ps.
- The ECO stage runs between routing and the final stage, with
  threshold-voltage swaps only (``GOKYO_ECO_ROUTE=0``).
- ``make signoff`` ends with ``make handoff``.
- The clocks row was taken off the pending list before the run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 219, 136 and 723 s
     - 126,285 cells (19,781 flops), the same die and placement key as full
       run 4
   * - clock tree with scan stitching
     - 798 s
     - 19 trunk nets, 13 taps, 91 delay buffers from the balancer; leaves as
       above; register clock-pin slew 45.4 ps at most (slow-corner
       estimate); SRAM leads 39.9 to 60.4 ps at FF (placement estimate); port
       groups within 2.0 ps of their means; 5,742 hold buffers; func setup
       -2.9 ps, hold +14.5 ps
   * - global route
     - 1,580 s
     - no overflow (17.06% of the resources); 1,421 hold buffers; func
       +25.9 ps, shift +50.8 ps, hold +14.0 ps; no register clock pin at 40 ps
       or more on the global-route parasitics at SS
   * - detailed route (8 threads)
     - 7,113 s (router 6,894 s)
     - violations by iteration 23,326, 3,034, 1,863, 35, 5, 5, 0; 626,100 um
       of wire, 1.29 million vias; peak memory 42.2 GB
   * - ECO
     - 155 s
     - ``eco: routed, extracted: worst setup 24.2 ps, worst hold 9.9 ps, 0
       slew and 0 capacitance violations``, then ``eco: nothing to fix``
   * - final report and GDS
     - 1,103 s
     - func setup +24.1 ps, shift +79.9 ps, hold +9.9 ps (per-mode report)
   * - sign-off run
     - 1,499 s
     - SIGNOFF PASS, 28 checks pass
   * - hand-off views
     - 165 s
     - 12 views in build/handoff (runs/handoff_views.rst)

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 384 s
   PASS  clocks       16 of 16 items passed, 729 s
   PASS  rtl          7 of 7 items passed, 1490 s
   SIGNOFF PASS gokyo_clic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst register clock-pin slew at TT is 29.7 ps
(``g_slice[1].u_slice/ul_out[47]``), against 69.9 ps on full run 4. The
worst functional path at SS is still a reference input into the decoder
(``ref_data[3]`` to ``u_front/u_decoder/open_request``, +24.1 ps).

.. list-table:: Full run 4 against full run 5 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Full run 4
     - Full run 5
   * - func setup at SS, TT, FF (ps)
     - +22.9, +159.5, +213.0
     - +24.1, +161.1, +207.4
   * - shift setup at SS, TT, FF (ps)
     - +75.1, +266.9, +372.6
     - +79.9, +276.6, +385.3
   * - hold at FF, both modes (ps)
     - +6.0
     - +9.9
   * - core_clk port register skew at SS, TT, FF (ps, limit 50)
     - 20.6, 20.2, 19.7
     - 15.5, 15.2, 14.8
   * - clock skew, sign-off's figure (ps)
     - 53.8
     - 52.0
   * - clock slew at the registers at TT (ps, limit 60)
     - 69.9 (one pin)
     - 29.7
   * - mean clock arrival core_clk at SS, TT, FF (ps)
     - 456.0, 355.2, 297.7
     - 456.8, 356.0, 298.4
   * - mean clock arrival fe_clk at SS, TT, FF (ps)
     - 332.7, 260.6, 219.4
     - 334.4, 262.1, 220.8
   * - hold buffers (tree, global route)
     - 5,797, 1,436
     - 5,742, 1,421
   * - placed cells, cell area (um2), utilization
     - 129,698, 19,135, 54.4%
     - 129,647, 19,130, 54.4%
   * - power at TT on the workload (mW), of which clock
     - 103.5, 19.3
     - 103.5, 19.3
   * - static IR drop VDD, VSS
     - 1.42%, 1.60%
     - 1.42%, 1.60%
   * - route stage time (router alone), peak memory, 8 threads
     - 6,719 s (6,500 s), 42.3 GB
     - 7,113 s (6,894 s), 42.2 GB

The sign-off run inside ``make signoff`` was made without ``--release``.
``signoff run signoff/gokyo_clic.toml -j 8 --release --out
build/signoff_release`` on the same build and clone afterwards took 1,509 s and
gave the same verdict with one more check, the record against the
runs/signoff.csv that the run had written:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gokyo_clic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

Fifteen of the sixteen steps after the sign-off run passed: the hand-off
views, reset, scan shift (8 chains), layout, clock slew, front-end port
balance and margins, and the bad input of each. The clock slew check read
86.3 ps at SS (an SRAM clock buffer's output), 74.3 at TT and 77.8 at FF
against the SDC's 90 ps. The port groups sit within 3.9 ps of their means.
Every stage is within its margin. The largest loss is 1.8 ps, at global route
in the functional mode, against 75 ps.

.. code-block:: text

   check-capacitance: FAIL 5133 of 7589 (67.6%) within 15%, at least 90% needed
   check-margins: ok   grt func: setup 25.9 ps at slow (TNS 0.0 ps, 0 failing, worst at u_front/u_decoder/open_request$_DFF_P_/D), extracted 24.1 ps, loss 1.8 ps, margin 75 ps
   signoff: 15 passed, 1 failed

The capacitance check fails at 67.6% (67.9% on full run 4). ``make
cap-breakdown`` on this run puts 1,374 of the 2,456 nets outside the band
through neighbour density and 646 through the estimate's pin stubs. The 222
nets with the clock tree's non-default rule all lie outside it, with the
global route 52% high. Offline, the best estimate (stubs cut, capacitance per
unit length from global-route cell usage) reaches 82.1%. The item stays in
signoff/pending.

Failed or not checked
---------------------

- The capacitance check, above.
- The SRAM clock lead of review item R12 (``make report-sram-lead``) is under
  30 ps on six SRAMs, down to 22.2 ps (slice 6). Hold into every SRAM pin at
  FF keeps at least 30.5 ps.
- Detailed route peaked at 42.2 GB at 8 threads. The aim of about 38 GB is
  not met.
- The ECO had nothing to fix, so its swap path was not exercised on this run
  (see runs/eco3.rst).
- The power figure counts each SRAM twice, as on full run 4.
