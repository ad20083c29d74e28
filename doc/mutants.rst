Lieksa-RRM mutant survivors
===========================

The sign-off mutants check draws 30 mutants over the whole RTL and 20 more in
control logic, and the testbench must catch 26 and 14 of them. With the
default draw the testbench catches 29 of 30 and 16 of 20, and the command
proves one more in each draw equivalent and replaces it. Five mutants survive.
Each of them was traced through the RTL to see whether any port or register
can differ. Four cannot, and one changes ``cred_seq`` only in cycles that the
specification does not define. None of the five is caught, so the testbench is
unchanged.

======  =======  ==========================  ==================================  ==========
Mutant  Group    Place                       Change                              Verdict
======  =======  ==========================  ==================================  ==========
30      all      ``rrm_releaser.sv`` 445     ``check_info2 == 2'(i)`` stuck at   equivalent
                                             0 for entry 0, so
                                             ``info_computed[0]`` is never
                                             written
93      control  ``rrm_reorder_ring.sv``     ``state[i] == RETRY_WAIT`` stuck    equivalent
                 166                         at 1 in the timeout branch, for
                                             ``arrived`` only
97      control  ``rrm_releaser.sv`` 543     ``accept_last`` inverted as the     survives
                                             load condition of ``cred_seq``
99      control  ``rrm_releaser.sv`` 375     ``check_info2 == info_retire``      equivalent
                                             stuck at 1 in
                                             ``retire_computed_now``
102     control  ``rrm_retry_scheduler.sv``  ``ENQ_READ`` case match inverted,   equivalent
                 148                         for ``enq_seq`` only
======  =======  ==========================  ==================================  ==========

CRC resolve (30 and 99)
-----------------------

Both mutants matter only if a codeword can retire after the cycle in which its
recomputed CRC arrives, or if a recomputed CRC can belong to a codeword other
than the oldest one still in the info table. Neither can happen.

Let beat 15 of a codeword be launched in cycle L. Its read leaves the issue
buffer in L + 1 at the earliest and spends 6 cycles in the holding-buffer
read, and the CRC takes 2 more, so ``check_valid`` comes in L + 9 or later.
Its intake CRC is requested from the slot table from L + 1. The table refuses
the request only in a cycle with an intake write to it, and there are at most
two such cycles in a row (the final CRC of one codeword, then the tag record
of the next). The read takes 3 cycles, so the expected CRC is valid by L + 7.
The wait for the intake's final CRC adds nothing, because beat 15 of a
codeword still arriving becomes readable on the same edge as that CRC is
written. The last beat is in the output FIFO 2 cycles before the check, and
every older codeword retired at its own check, or in the cycle after its last
beat entered the FIFO if it was dead. So the codeword retires in its check
cycle, with ``check_info2`` equal to ``info_retire``. The stored
``info_computed`` is never read, and the stuck compare is 1 whenever it is
used.

Hole timeout and arrival (93)
-----------------------------

With the mutant, the timeout branch also leaves ``arrived`` alone when the
head entry is arriving, held or dead. That changes ``arrived`` only if an
accepted arrival for the head entry commits in a cycle with ``fire_q`` high.
The lookup refuses the head's index in any cycle where ``fire_q`` or
``fire_next`` is high, ``fire_q`` is ``fire_next`` one cycle later, and the
head cannot advance in between because ``fire_next`` requires no release. So
no commit meets a firing for the same entry.

Enqueue sequence number (102)
-----------------------------

``enq_seq`` is loaded in every state but ``ENQ_READ`` instead of only in
``ENQ_READ``, so the descriptor is written with the value from the last
``ENQ_CAPTURE`` cycle. The expression head + ((index - head[5:0]) mod 64)
gives the same sequence number for any head between the two cycles while the
codeword stays in the window. The head can pass a codeword in retry wait only
after a hole timeout makes it dead, and a timeout during the enqueue sets
``enq_purged`` or blocks ``enq_write``, so no descriptor is written.
``enq_seq`` feeds nothing else.

Credit sequence number (97)
---------------------------

The mutated netlist inverts the condition for ``cred_seq`` alone. The
``done_*`` flags of the same branch keep the original condition, so the
UNCORRECTABLE, TIMEOUTS and CRC_ERRORS counters are unchanged. ``cred_seq``
then takes the seq field of the output register in every cycle except the one
after a tlast is accepted. In a credit cycle it holds the seq of beat 14 or 15
of the credited codeword, which is the credited number, so every credit is
unchanged. Between credits the original holds the last credit's number and the
mutant follows the codeword in flight.

The Lieksa-RRM interface specification (section Release, credits) gives
``cred_seq`` only with ``cred_valid`` high, so the testbench has nothing to
check in the other cycles, and this mutant stays a survivor. A check that
``cred_seq`` holds between credits would catch it, once the specification
states that value.

Evidence
--------

The reasons above come from the RTL and the mutated netlist. No equivalence
proof longer than the command's own was run; that one did not decide the four
within its limit. In a separate simulation of all twelve testbench runs, plus
six more seeds of five of them, monitors on the internal signals (not part of
the testbench, which checks at the ports only) saw no CRC check for any entry
but the oldest, no retire after a check, at least 4 cycles between the
expected CRC and the check, no commit for the head entry in any of the 79
firings of each hole-timeout run, and no difference between the original
``enq_seq`` and the mutant's at any descriptor write. A model of mutant 97's
register matched ``cred_seq`` in every credit cycle and differed in many
cycles without a credit.
