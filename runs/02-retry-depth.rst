Retry queue depth
=================

The first synthesis of the full RTL, at ``RETRY_DEPTH`` 32, gave 85,411 cells
against the planned 47,000 (Yosys with ABC mapping for delay at 1000 ps, LVT,
RVT and SLVT, ``DFFHQx4`` not used):

.. code-block:: text

   85411 cells (20330 DFFHQNx1, 15509 INVx1, 5430 BUFx2, 37 ICGx1), 11 SRAMs
   area 34389 um2, of which 22588 um2 SRAMs; SLVT 8.0% of cells

The same RTL at 24 entries gave 78,963 cells and 33,814 um2, so the block is
built at 24, the setting nearest the plan. The count is still 68% above the
estimate. Most of the difference is register count: about 19,700 flip-flops,
where the plan's arithmetic gave about 12,000, and one inverter on nearly
every one of them, since the kit's flip-flops without an asynchronous reset
have only an inverted output. The largest items are the releaser's
twelve-beat output buffer (about 6,700 flip-flops), which covers the nine-cycle
read loop and the wait for the CRC recheck, and the equal-depth read pipeline
of the holding buffer. No function was cut or padded to move the count.

The bench passes at 24 with the ordering cases sized from the depth, and
coverage and mutants pass (100% of lines, 99.4% of branches, 29 of 30 and 16
of 20 mutants caught).
