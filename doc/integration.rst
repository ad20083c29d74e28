Lieksa-RRM integration notes
============================

Lieksa-RRM is placed once in the controller, between the LDPC hard-decoder
cluster on its west edge, the host DMA on its east edge and the channel
sequencers on its north edge. The register ring, the clocks, the resets and
scan enter on the south edge. The Lieksa-RRM interface specification fixes
every port and register. These notes give what the neighbours and the chip
must provide.

Ports and budgets
-----------------

Budgets are the delay outside the block, counted from the mean clock arrival
at the block's port registers. The chip drives each input through the
equivalent of a ``BUFx2_ASAP7_75t_R`` and loads each output with 10 fF.

=====  ================================  ====  ==================================
Edge   Ports                             Pins  Budget outside the block
=====  ================================  ====  ==================================
west   ``in_*``                          562   450 ps in, 450 ps out
east   ``rel_*``                         562   450 ps in, 450 ps out
east   ``cred_*``                        17    450 ps out
north  ``chn_*``                         121   650 ps in, 650 ps out
south  ``ring_*``                        20    on ``ring_clk``, set in the block's
                                                 constraints
south  ``scan_*``                        33    shift mode only
south  ``clk``, ``rst_n``                2     clock and reset
=====  ================================  ====  ==================================

Every input is registered at its pin and every output is a register, except
``rel_tready``. That input enables the block's output registers in the cycle
it arrives, and it should come straight from a DMA register near the east
edge. The north budget is large because the sequencers sit at the far channel
edge with no room for repeater flops. The chip route must fit in 650 ps
without them.

Decoder cluster and command splitter
------------------------------------

- A codeword is exactly 16 beats of 512 bits with ``in_last`` on beat 15.
  Beats of one codeword may have gaps but never interleave with another.
  ``in_seq``, ``in_die``, ``in_pass``, ``in_tag`` and ``in_offset`` are
  sampled on the first beat.
- The splitter keeps at most 64 sequence numbers outstanding. It spends a
  credit for each codeword and gets it back on ``cred_valid`` with
  ``cred_seq``. Sequence numbers are 16 bits and count up by one per
  codeword.
- A reread returns through the decoder cluster as an ordinary codeword with
  the same ``in_seq``. At full rate the 64-number window lasts about 1,000
  cycles, and a slower reread costs throughput.
- ``in_ready`` is high whenever the core is out of reset. The block never
  stalls intake on its retry queue.
- On a core reset the splitter, the decoder cluster and the sequencers discard
  all work from before the reset, rereads in flight included, before
  ``rst_n`` is released. Sequence numbers restart at 0. The block does not
  drain and cannot recognize old work.

Channel sequencers
------------------

The sequencer keeps a one-command retry slot for every die.

- ``chn_die_ready[d]`` is high exactly when the slot of die d is empty. Its
  ordinary reads do not change it.
- An issue is captured whenever ``chn_issue_valid`` is high. There is no
  ready signal.
- After capturing an issue for die d, the sequencer drives
  ``chn_die_ready[d]`` low from the next cycle, runs the retry when the die is
  free, and raises ready again when the slot is empty.
- The block sends nothing more to die d until it has seen that ready bit low
  and then high. The sequencer never gets a second issue for a full slot.

Host DMA
--------

- Codewords leave in sequence order as 16 beats on AXI4-Stream, with
  ``rel_tlast`` on beat 15. ``rel_tvalid`` can fall between beats of one
  codeword.
- In ``rel_tuser``, seq, tag, offset, step, uncorrectable and timeout are
  valid on every beat. ``crc_error`` is valid on the tlast beat only, and the
  DMA must take it from the accepted tlast beat before it completes the
  codeword.
- An uncorrectable or timed-out codeword carries zero data.
- A timed-out codeword that never arrived has tag 0 and offset 0. The DMA
  identifies its command by the sequence number.

Register ring
-------------

This node answers to address ``0x21`` and forwards everything else one
``ring_clk`` cycle later. The ring master keeps one frame on the ring at a
time and sends the next only after the response to the previous one has
returned. A response with status 1 means the core was in reset and nothing was
executed, and the master may send the request again. After a ring reset the
master sends again any frame that had no response. The register map is in the
interface specification, section Register map.

Clocks and resets
-----------------

========================  ===========================================================
Port                      Requirement
========================  ===========================================================
``clk``                   1.0 GHz, 100 MHz in shift mode. Enters at the south edge
                          below channel A or channel B.
``ring_clk``              100 MHz, asynchronous to ``clk``.
``rst_n``                 Active low, synchronous to ``clk``. Acts on the first edge
                          that samples it low and is not re-registered inside.
``ring_rst_n``            Active low, synchronous to ``ring_clk``.
========================  ===========================================================

Each reset may be asserted alone. While ``rst_n`` is low no port on ``clk``
accepts or sends a transfer. A ring reset leaves codeword traffic running.

Scan
----

The block has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 14 are on ``clk`` and chain 15 on
``ring_clk``. Shift runs at 100 MHz on both clocks with ``scan_en`` high. The
scan flops have only an inverted output, and data inverts along a chain. The
pattern generator takes the polarity of every flop from the netlist.
``scan_out`` is driven low until scan insertion.

Power
-----

The IR drops of the levels add, and the limit is shared between them. This
block's share is 3% per rail at 1.25 times the power-virus power, from its
bumps down to the cell rails. At
the measured workload power that is 2.4%. Drop in the package and above the
bumps is outside this share and must come from the chip's own budget.

- Bumps sit on a 50 um grid in x and y, checkerboard VDD and VSS, centered on
  the block, with 16 um pads on the M9 straps. The chip bump map must keep
  this grid over the block.
- M8 and M9 over the block are its power grid and signals use M1 to M7,
  which leaves no layer for chip routes over the block.
- Power at the power-virus load is estimated at 85 to 90 mW, with every SRAM
  counted as active. The measured figure comes from the ``workload`` run.

Hand-off views
--------------

``make handoff`` builds the views from the final database into
``build/lieksa_rrm/views``, outside the repository. Each Liberty view is
written in an OpenROAD session with only its own corner loaded, from a copy of
the ``func`` constraints without ``set_driving_cell``, so that no arc counts
the clock port's driver.

=========  ============================================================
View       Contents
=========  ============================================================
GDS        Full layout; the SRAMs are empty cells, because the kit's
           fakeram macros have no layout
LEF        Abstract with pins, power pins and obstructions
Liberty    Timing model for each corner (slow, typical, fast)
Netlist    Final gate-level Verilog with scan chains
SPEF       Extracted parasitics; the kit's extraction rules have one
           model, which serves every corner
SDC        Constraints for the modes ``func`` and ``shift``
=========  ============================================================

The power-virus vectors with their IR maps and the register map in the
interface specification are handed over with the views.

Open
----

- The RTL is frozen at commit 173962c. An RTL change from here on needs a
  reason from a report, a review or a failing test.
- The block is routed (run 12), but it is not signed off. The views above
  come from the final database of that run, and the figures that need it
  (extracted timing, power, IR, DRC and LVS) come from the full sign-off run,
  which the run records list.
- Hold at global route is -9.5 ps at the fast corner and -1.6 ps at the slow
  one, and the SRAM clock pins arrive about 180 ps before the register leaves,
  so the 80 ps skew target is missed (run records, runs 10 to 12).
- The core is 339.98 x 213.30 um and ``clk`` and ``rst_n`` enter at the south
  mouth of channel B, nearer the clock sinks.
- ``rst_n`` has 450 ps outside the block, the ring ports 4 ns against
  ``ring_clk`` (``ring_rst_n`` 400 ps), and scan ports 4 ns in mode ``shift``.
