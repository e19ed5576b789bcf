Release sign-off
================

We ran ``make signoff`` as one piece in a clean clone of commit 99903a5. It cleaned
the build, synthesized, ran the layout to GDS and the hand-off views, ran every own
check and then one whole ``signoff run signoff/grayling_mcrs.toml --record``. It took
51 minutes at 8 layout threads. The layout is the one that every commit from
23b173d on builds: the chains stitched by clock leaf, the core sized from the
routed growth and the bus bits placed from bit 0 in the west.

Verdict
-------

::

    PASS  slack        39 of 39 items passed, 606 s
    PASS  gatesim      22 of 22 items passed, 1780 s
    PASS  mutants      2 of 2 items passed, 1874 s
            note: survivor 17 (all): rtl/sync_bits.sv:18: 'stage[i] <= RESET_VALUE' inverted, in the logic of u_eb0.u_core_state_sync.stage
            note: survivor 91 (control): rtl/elastic_buffer.sv:88: u_eb1.rx_running_q stuck at 1 in 'rx_running_q & core_ready_sync', in the logic of u_eb1.write_window
    PASS  ir           2 of 2 items passed, 1961 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS grayling_mcrs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks exit 0, see build/logs/own_checks.log

The lock check had nothing to compare in the clone, which holds no copy of the
locked limits' source; ``signoff lock`` in the working checkout passed. Every own
check passed: check-floorplan, check-flow, equiv, scan-shift, reset-x,
check-gray, check-clocks, check-slvt, check-outline and check-views.

Release run
-----------

In the same clone and on the same build, ``signoff run signoff/grayling_mcrs.toml
--release --out build/signoff/release`` took 34 minutes and gave the same figures::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grayling_mcrs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No listed item kept the release open. Commit 99903a5 is release 1.0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 61167e1 (first sign-off)
     - Commit 99903a5
   * - Setup slack, worst of both modes and corners (ps)
     - +4.3
     - +31.2 (func, SS)
   * - Hold slack, worst of both modes and corners (ps)
     - +8.6
     - +11.8 (shift, FF)
   * - Routed utilization
     - 65.73%
     - 61.53%
   * - Core and die (um)
     - 281.88 x 140.94, 286.20 x 145.26
     - 288.90 x 144.45, 293.22 x 148.77 (43,622 um2)
   * - Cell area (um2)
     - 12,382
     - 11,944
   * - Routed logic cells (taps, fill and macros aside)
     - 73,039
     - 67,080
   * - Hold buffers (make hold-buffers, same layout built in the working checkout)
     - 8,058
     - 1,886 (834 on scan hops)
   * - Static IR drop, VDD and VSS (estimate)
     - 1.99%, 1.35%
     - 1.32%, 1.34%
   * - Power (estimate)
     - 115.1 mW
     - 114.8 mW
   * - Coverage, lines and branches
     - 99.2%, 98.8%
     - 99.3%, 99.0%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - Gray buses, worst delay and spread (ps)
     - 156.0, 22.5 (delay spread only)
     - 159.0, 32.5 (skew at the first stage)
   * - core_clk insertion and skew, SS (ps)
     - 336.8, 33.7
     - 325.8, 26.9

Timing through the SRAMs, power and IR drop rest on the SRAMs' typical-only views
and fixed power figures, and are estimates. The two surviving mutants have no
effect at any port or register and are listed in ``signoff/pending`` with their
reasons. The mutants of bank 6's chip enable and of the deskew tag macro's chip
enable, which survived the first sign-off, are caught by the shift run's SRAM check.

What was not checked: the abstract LEF's obstructions cover every layer over the
whole block, the pin shapes included, and we have not tried a chip-level route to
the pins. In shift mode the open timer that the project's own scripts use reports
16,966 endpoints as unconstrained. The clock gates' SE pins are held at 1 by
scan_en there, and the timer passes no rising edge through such a gate, so 8,460
clock pins have no arrival in the clock report's shift session until scan_en is
freed. The flow's shift-mode hold repair therefore does not see those flops. The
sign-off command times them, and its shift-mode hold slack is +11.8 ps.
