Scan, clock tree and global route
=================================

The stages after placement ran on the placed database of run 5. Scan insertion
swapped all 19,747 flip-flops to SDFH cells and stitched 16 chains (1,309 to
1,312 flops on ``clk``, 99 on ``ring_clk``). The scan shift simulation passed
through every chain (``SCAN PASS: 16 chains shifted, longest 1312``), and
signoff's equiv, structure, crossings and gatesim checks passed on the scan
netlist.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (slow)
     - Hold WNS / TNS (fast)
     - Cells
     - Utilization
   * - scan, ideal clocks
     - -5.1 ps / -65 ps
     - -12.4 ps / -17.6 ns
     - 89,269
     - 49.9%
   * - clock tree and repair
     - -27.9 ps / -28 ps
     - -47.0 ps / -33.8 ns
     - 116,156
     - 53.6%
   * - global route, before repair
     - -101.4 ps / -15.7 ns
     - -82.1 ps / -56.3 ns
     - 116,156
     - 53.6%

Global route had no overflow (17.5% usage, 1,045 mm of wire). Setup repair
there brought setup to +0.3 ps, but hold repair on 5,278 endpoints made no
progress in 40 minutes and the run was stopped. Detailed routing was not
started, because the route stage refuses it with hold worse than -20 ps.

The clock tree added 8,097 buffers, 3,324 of them from a loop that delays early
leaves, and hold repair added 18,784 buffers, which is why the cell count rose
by 27,000. Skew at the tree was 96.6 ps at the slow corner, 73.1 ps fast and
82.0 ps typical (scripts/clock_skew.tcl), against the 80 ps target.

Causes found in the paths:

- SRAM inputs. The clock of ``g_bank[3].u_sram_high`` arrives 54 ps after its
  launching flop at the fast corner, and the SRAMs need 50 ps of hold. The
  SRAM clock pins hang on their own buffer two levels above a register leaf;
  they should be fed one level higher.
- Scan shift paths (QN to SI), worst -82 ps. Nearest-neighbour order joins
  flops of different clock-gate branches, up to 70 ps apart. Stitching inside
  each clock leaf after the tree would remove most of them.
- The west port registers (``u_intake.pin_data``) are the latest sinks and miss
  hold by up to 76 ps.
- Setup, -28 ps, is at the enable of the retry-queue clock gate, whose clock
  pin arrives early.

Not run: detailed routing, fill, the final database and GDS, extraction, the
full sign-off and the IR check.
