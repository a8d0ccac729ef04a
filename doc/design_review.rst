.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

=========================
Cashmere-BWA plan review
=========================

1. Scope
========

The implementation plan was reviewed before design work by reviewers who had
no part in it and who had only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show. The
plan was corrected where a fix is given. A second reading of the plan added
the rows S1 to S3, writing the specification added the rows D1 to D4, and
the model check of the resize protocol added P1 and P2, and the layout runs
added L1 and L2. The two-edge credit update, a pipeline change after RTL
freeze, was reviewed the same way, which added C1 to C7. The unit
testbenches of the picker and the line receiver added V1 and V2. Later work that
changes the architecture adds rows here.

2. Findings
===========

Each finding is listed with its severity, the fix or the reason for none, and
the bench run or sign-off run that covers it. Bench runs are named by their
``+test`` argument.

.. table:: Review findings

   ====  ========  ====================================  ==============================  =========================
   ID    Severity  Failing case                          Fix                             Covered by
   ====  ========  ====================================  ==============================  =========================
   R1    serious   The write bank was known two edges    Each word is written exactly    bench ``bank_collide``
                   ahead, but a read granted on edge X   four edges after its odd beat   (reads and writes on every
                   reaches its bank at X+3. A read met   is captured, with its bank      bank, scoreboard on every
                   another service's write on one edge   registered three edges ahead    beat); assertion
                   and a stale beat left as drained.     (W1), where the picker reads    ``one_access_per_bank`` in
                                                         it.                             the buffer (no read and
                                                                                         write on one bank and
                                                                                         edge), which fired in five
                                                                                         runs with the picker's
                                                                                         bank-busy term tied low
   R2    serious   A third frame arrived while both      A block whose target slot       line receiver testbench
                   slots held unread frames and          holds a complete frame that     (rule-3 drop); the ports
                   overwrote the slot under the reader.  the reader has not started is   cannot fill a slot
                                                         dropped and counted.            (specification, 4.2)
   R3    serious   A service with 18 of 20 frames lost   Urgent class granted ahead of   bench ``dominant``
                   round-robin turns to two bursting     the round robin whatever its
                   services and fell 19 beats behind     credit; urgent grants counted.
                   against 11 beats of slack.
   R4    serious   A resize from 24 to 211 beats per     Covered by the urgent class.    bench ``resize_up``
                   sweep waited up to one sweep for
                   credit while frames kept arriving.
   R5    serious   A count-0 frame took a slot with no   A count-0 block writes no       bench ``count_zero``
                   beat and the reader never left it.    word and keeps the slot; its
                                                         header still reaches the count
                                                         loop and the adjustment unit.
   R6    serious   A ring write landed during core       Core reset and initialized      bench ``ring_core_reset``
                   initialization and was overwritten;   flag synchronized into the
                   a ring access in flight at a core     ring domain; not-ready
                   reset got no answer or ran twice.     answers; abandoned handshake;
                                                         sticky core-reset bit.
   R7    serious   Headers with a service at or above    Dropped and counted at W1       bench ``malformed``;
                   ``SERVICES`` or a count of 12 to 15   before any state is touched;    four-state simulation
                   reached memories with power-up        all 256 rows initialized.       after reset (not written
                   contents.                                                             yet)
                   contents.
   R8    minor     ``rovh_ready`` through its pin flop   ``rovh_ready`` drives the       bench ``rovh``
                   reached the logic one cycle late and  output register's load enable
                   an answer was sent twice or           directly.
                   withdrawn.
   R9    minor     Credit earned in a gap overflowed or  9-bit saturating credit held    bench ``gap``
                   turned into a burst, and the          at zero without a frame; the
                   corrected rate could pass 255.99.     active rate is limited to the
                                                         allowed range.
   R10   minor     ``line_ready`` was still high on the  ``line_ready`` falls one edge   bench ``resets``
                   edge where the core reset took        before the rest of the core
                   effect, and a delivered beat was      is reset (see S3).
                   lost.
   R11   minor     In shift ``test_clk`` clocks both     Every crossing keeps its        sign-off crossings and
                   domains, so paths into the unscanned  bound (maximum delay, hold      timing in ``shift`` at FF
                   synchronizers failed hold at FF.      cut) in both modes.
   R12   minor     Macro clock offsets given as a range  One value, 70 ps early, for     own clock script at SS
                   could not be checked within 20 ps,    every macro clock pin; LVT      and FF after the tree
                   and an RVT tree reached 360 ps.       clock cells; trunk on M6, M7.
   R13   minor     IR analyzed at TT read 1.23 times     IR judged at SS; the limits     sign-off ``ir``
                   lower than at SS.                     lock the corner and the macro
                                                         powers.
   R14   serious,  The limits' cell count lets the size  Kept: synthesis settings move   cell count at each
         kept      check pass up to three times the      the count by about half. The    synthesis, in the run
                   estimate.                             size is held by ``SERVICES``    table
                                                         and by the target table.
   R15   minor,    The 350 ps insertion target is not    Kept out: the command's clock   own clock script
         kept      in the limits.                        latency counts only the
                                                         level's registers, not macro
                                                         clock pins.
   S1    serious   A full-rate service with an empty     The urgent class rises when     bench ``workload``
                   buffer and no credit: its third       the header of the next frame    (single service at full
                   frame's header was checked before     is accepted, not when that      rate from an empty
                   the second frame completed, found     frame completes.                buffer)
                   the first unstarted and was dropped.
   S2    serious   With ``rovh_valid`` low the load      The output register loads when  bench ``rovh`` (sink
                   enable followed ``rovh_ready``, so a  ``rovh_ready`` is high or       raises ready only after
                   sink that waits for valid before      ``rovh_valid`` is low; an       valid)
                   raising ready was never answered.     answer waits only behind an
                                                         unaccepted one.
   S3    serious   An asynchronous assertion of          The core reset is synchronized  bench ``resets``
                   ``core_rst_n`` changed                on assertion too. The ready
                   ``line_ready`` between clock edges    output falls from a clocked
                   at the synchronous demapper.          flop one edge before the rest
                                                         of the core is reset.
   D1    serious   Two urgent services shared the        Critical class above urgent:    bench ``dominant`` and
                   reader in round robin while a new     a service whose incoming frame  ``workload``
                   frame was written into the slot one   is written into the slot that
                   of them was still reading, so its     it is reading.
                   writer overtook its reader.
   D2    minor     The read pointer was to be selected   The grant register carries the  bench ``bank_collide``
                   one cycle after the grant, when the   granted beat's bank and half.
                   service's state had already
                   advanced.
   D3    minor     Pending answers kept only as bits in  Answer-waiting flags kept in    bench ``rovh``; resize
                   the adjustment memory could not be    flip-flops, tag and status in   protocol model
                   found without a scan of the memory.   the memory word.
   D4    minor     The adjustment memory is single-port  Rate fields are written only    bench ``ring_core_reset``
                   without a mask, so a ring write and   while the service is disabled,  and ``malformed``
                   a header's read-modify-write of one   when its headers are dropped;
                   row would overwrite each other.       other writes are refused.
   P1    serious   A request or a mark in a header       A header dropped for a full     bench ``protocol``
                   dropped for a full slot was lost.     slot loses only its payload     (``resize_drop_request``,
                   The far end then waited for an        and passes the header           ``resize_drop_mark``);
                   answer forever, or used a new rate    pipeline as a header of         resize protocol model
                   that the block never took.            count 0.
   P2    minor     A search read and a new answer        The staging register is         bench ``protocol``
                   reached the staging register on one   reserved from a search read;    (``resize_staging_race``,
                   edge, and one answer was lost; a      the waiting flag is set with    ``resize_flag_before_write``);
                   waiting flag set before its memory    the write-back.                 resize protocol model
                   write let the search send a stale
                   tag.
   L1    serious   Placed at SS, the write request       The picker keeps one copy of    bench (all runs, with
                   fanned out through about 300 ps of    the write valid and bank in     ``bank_collide``); runs R3
                   buffers into every service's bank     each group of 16, loaded from   to R5
                   skip in the grant loop (-91.4 ps).    the request one edge early.
   L2    serious   The macros need 50 ps of hold on      Macro clocks taken off the      own clock check, run R19
                   every input at FF. On one tree with   register tree and given a       (every offset within its
                   the registers, each macro input       placed tree of their own,       window at SS and FF)
                   needs several hold buffers.           scheduled early by group.
   C1    major     The take of a grant had no defined    A take is flagged at its grant  bench (all runs with
                   edge, so the credit sum could count   edge and subtracted one edge    credit grants, ``gap``,
                   one grant twice and miss the next.    later. The specification lists  ``workload``)
                                                         both takes of the credit edge.
   C2    major     The sweep's stall at the wrap of an   The announce and the add are    ``make bench-odd``
                   odd ``SERVICES`` could separate the   always one edge apart. A stall  (``SERVICES`` 193, bound
                   announce from its add.                leaves a cycle without an       checker, 44 runs, 14
                                                         announce.                       stalls at the wrap);
                                                                                         ``make bench-odd-bad``
   C3    major     A service that lost its frame on the  The select and take are         bench ``gap`` (credit
                   credit edge and regained one could    registered as zero without a    held at zero over a gap)
                   keep stale credit.                    frame, and the write clears
                                                         without one.
   C4    minor     Reset and initialization of the       Reset clears the select. No     bench ``resets``
                   credit select were not stated.        service is announced before
                                                         the sweep's initialization
                                                         ends.
   C5    minor     "Announces each credited service"     Every visited service is        bench (all runs)
                   was ambiguous, and the latency from   announced, and the edges from
                   the sweep read to the credit was not  the register-file read to the
                   given.                                new credit are stated.
   C6    note      The bound of the 10-bit sum was not   The largest add is 256 and the  assertion
                   stated.                               sum at most 767.                ``credit_back_to_back``
                                                                                         in the picker
   C7    note      The credit register is a meeting      The interface document gives    interface document,
                   point of the sweep add, the grant     the outcome of a credit and a   conflicting requests
                   takes and the clear.                  grant in one cycle.
   V1    minor     The critical term of the picker       None in the design: the class   picker testbench
                   stuck at 0 survived the mutant        is a margin. It is checked at   ``critical`` and
                   check, because no port sequence       unit level, where each          ``random`` fail on the
                   raises the critical class             critical case must be decided   change made by hand;
                   (specification, section 4.2).         by the class.                   the mutant check
                                                                                         mutates the top alone
                                                                                         (open)
   V2    minor     With the registered take stuck high,  Frames of a service at rate 0   bench ``burst``; picker
                   each credit lost one beat and an add  must wait two whole sweeps.     testbench ``credit``
                   of 0 became 511. No run checked a
                   service at rate 0.
   ====  ========  ====================================  ==============================  =========================
