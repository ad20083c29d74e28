Clock tree balanced by branch
=============================

Runs 13 and 14 rebuild the clock stage on the scan database of run 12 and
carry it through global route. They answer the clock misses of run 12:
136.0 ps of skew at the slow corner, 178.9 ps of clock slew on ``ring_clk``,
the hold miss from ``u_intake.pin_data[197]`` to ``i1_data[197]`` and the
``rel_tready`` capture registers on a leaf 92 ps early. Both ran from ``make``
at 4 threads.

Causes in run 12
----------------

The builder's tree alone, before any balancing by the flow, was timed at the
slow corner on placement estimates:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Earliest (ps)
     - Latest (ps)
   * - Free registers (3,972)
     - 519.9
     - 627.0
   * - Bank 0 and 1 data, channel A, stage A subtrees
     - 472.8
     - 491.2
   * - Releaser FIFO subtrees
     - 584.9
     - 605.5
   * - Bank 2 and 3 read gates (8 flops each)
     - 619.9
     - 620.6
   * - Releaser CRC gates (32 flops each)
     - 627.1
     - 632.3

- The builder puts the 37 clock gates on a tree of their own (``clk``, 37
  macro sinks) apart from the free registers (``clk_regs``) and then balances
  the two with 18 ``delaybuf`` buffers (``CTS-0036``). Its latency estimate of
  a gated subtree leaves out the gate and the load of small subtrees, so the
  chains went mostly to the small subtrees, which then came out latest. The
  chains were not a cure for anything real and only added insertion.
- The leaf loop then padded about 1,000 leaves up to the latest one, with up
  to six buffers in series.
- The builder's root buffer sits at the centre of the sinks, 130 um from the
  ``clk`` pin, so the port's driver had the trunk to drive (160 ps of slew).
- Every ``ring_clk`` leaf held registers from both ends of the ring node. The
  node is spread from y = 3 um to 151 um, and four leaves spanned 140 um.

Changes
-------

- The ``delaybuf`` chains are removed after the builder.
- A BUFx12 at the ``clk`` pin drives the trunk.
- Each SRAM gets a BUFx8 leaf buffer on the same net as the nearest free
  register leaf.
- Balancing walks down the tree on timed arrivals. A branch whose latest
  sink is early gets its delay once, at its own input, and sinks hung
  directly on a branch net share one chain. Each delay buffer is listed with
  its branch and arrival in ``clock_delays.rpt``.
- Wide ``ring_clk`` leaves are split into groups within 20 um, each away
  from the leaf buffer on a BUFx4 of its own (seven in this placement).

Run 13 rounded each branch's delay to the nearest stage after the first
round. Its latest sink rose from 569.5 to 597.5 ps over four rounds,
because a single BUFx4 in front of a group of flops takes about 40 ps and
not 25. Run 14 always rounds down, using 40 ps for the last stage before
flops. Two earlier trials were stopped. In one, balancing before detailed
placement was undone by legalization (194 ps). The other showed the trunk
problem, at 246 ps to the root buffer's output.

Of run 14's 521 delay buffers, 460 sit at the inputs of leaf buffers, 28 at
clock gates, 21 at branch buffers, 2 at SRAM buffers and 10 elsewhere (sink
groups and later rounds). 467 nodes are delayed, so nearly all are single
buffers. Three sit between the root and the clock gates' tree, because the
free register tree has two more levels than the gated branches.

Results
-------

Skew is from ``scripts/clock_skew.tcl`` at the tree, on placement estimates.
At global route it is from the same sinks and method in a session that
routes the stage's database again (run 12's global route measured this way
gave the same setup and hold as run 11's record). Insertion is at the
register clock pins, without derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
     - Run 14
   * - Skew at the tree, SS / FF / TT (ps)
     - 135.2 / 98.2 / 111.3
     - 64.3 / 59.6 / 56.4
     - 52.9 / 54.8 / 49.7
   * - Register insertion at the tree, SS (ps)
     - 531.8 to 620.1
     - 504.8 to 569.0
     - 494.6 to 547.4
   * - SRAM insertion at the tree, SS (ps)
     - 484.8 to 536.1
     - 527.9 to 555.5
     - 509.4 to 544.1
   * - Skew at global route, SS / FF / TT (ps)
     - 184.1 / 135.5 / 152.7
     - 115.9 / 96.1 / 102.5
     - 130.1 / 89.4 / 104.3
   * - Register insertion at global route, SS (ps)
     - 541.4 to 666.3
     - 486.6 to 602.4
     - 482.6 to 605.3
   * - Setup WNS at global route, SS (ps)
     - -106.7
     - -86.6
     - -46.9
   * - Hold WNS at global route, SS / FF (ps)
     - -1.6 / -9.5
     - +9.5 / -21.0
     - +10.0 / -14.1
   * - Delay buffers in the tree
     - 3,001 + 18
     - 922
     - 521
   * - Hold buffers at the tree
     - 9,749
     - 19,136
     - 16,819
   * - Cells after the tree
     - 103,375
     - 110,625
     - 107,903

Remaining
---------

- Skew at global route is still over 80 ps at SS and TT. The routed leaf
  nets move arrivals by about 30 to 60 ps either way from the placement
  estimate. Run 13's latest sink, ``u_intake.i2_data[242]``, went from 569
  to 602 ps. In run 14 an SRAM pin (612.7 ps) and
  ``u_intake.cw_inject_bit[4]`` (605.3 ps) are latest and a bank 1 write
  register earliest (482.6 ps). The balancing should be repeated on the
  global route's parasitics of the clock nets, which the clock stage does
  not yet route.
- At global route in run 14, 114 ``clk`` register pins have more than 60 ps
  of clock slew at SS (worst 108.7 ps at ``u_intake.i1_data[79]``). The
  typical corner, where the limit applies, was not measured for ``clk``.
  ``ring_clk`` pins reach at most 41.7 ps at any corner.
- Hold buffers at the tree went from 9,749 to 16,819. In run 12 the SRAMs
  and the input registers sat on early leaves, which covered the 50 ps hold
  of the SRAM inputs and the input ports' hold against the mean arrival.
  On run 13's balanced tree, 2,209 SRAM inputs and 633 input-port endpoints
  were short of the 10 ps margin at FF (worst -72.9 and -83.1 ps). The delay
  cells on the input paths then cost setup at global route
  (``u_intake.pin_data[4]``, -86.6 ps in run 13).
- ``ring_clk`` clock slew was not measured after detailed routing.
- Neither run was routed in detail or signed off.
