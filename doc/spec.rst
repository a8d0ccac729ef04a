.. ===========================================================================
.. spec.rst : Cashmere-BWA block specification
.. ===========================================================================

==================================
Cashmere-BWA block specification
==================================

1. Design
=========

Cashmere-BWA is the receive-side OSU bandwidth-adjustment engine of one 100G
line port. It takes OSU frames from the demapper, stores the payload of each
service in a ring buffer of 384 bytes, and sends the payload to the client side
at a rate regenerated from the payload counts of the frames. Resize requests
carried in frame headers are answered on the reverse-overhead port, and the new
rate is taken into use at the frame that the far end marks, so that no byte is
lost or repeated. Control and status pass over a byte-wide ring on a clock of
its own.

The block is one flat level, ``cashmere_bwa``, implemented in ASAP7 with the
signed-off corners SS (0.63 V, 100 C), TT and FF. The core clock runs at
850 MHz (1.176 ns). Each direction carries one 16-byte beat per cycle, which is
108.8 Gb/s against a container payload of 104.4 Gb/s.

The parameter ``SERVICES`` sets the number of services, 256 planned and 192 to
256 accepted. Memories keep their full size at any value. The per-service
registers of the picker, the enable register and the sweep length follow
``SERVICES``. The initialization sweep always writes all 256 rows. The block
is built with ``SERVICES`` at 192, the accepted value that comes nearest to
the planned cell count of about 52,000 (run record R1).

The final block of run R15, at ``SERVICES`` 192, holds 80,585 placed cells
(80,586 in runs R18 and R19, with one slew buffer more).
Of these, 68,325 are logic cells other than buffers and ties, and 9,619 of
those are registers. Its synthesis gave 74,951 cells. Synthesis at 192 was
already about 37% above the plan (run record R1), and no function was cut or
padded to move the count. The table below follows the count through the run
records, with the cause of the growth that each record names.

.. table:: Cell count at ``SERVICES`` 192 against the plan

   =====================  ============  ======  ==========================================
   Stage                  Cells         Record  Cause named in the record
   =====================  ============  ======  ==========================================
   plan                   about 52,000  R1
   synthesis              71,123        R1      the picker's per-service state, which is
                                                most of the block
   detailed placement     73,645        R3      placed buffers, among them the buffer
                                                tree of the write request's fanout
   detailed placement     78,467        R5      setup repair after placement (7 buffers
   with setup repair                            inserted, 5 removed, 223 cells resized)
                                                on 71,953 synthesized cells. The record
                                                does not split the rest of the growth.
   routed                 80,622        R12     the SLVT clock trunk, taps, tree and
                                                macro branches, the clock slew repair,
                                                and 2,264 hold buffers (1,708 at the
                                                tree step, 297 in shift, 259 at global
                                                route)
   final block            80,585        R15     2,162 hold buffers in all (215 of the
                                                global-route repair, 59 delay buffers
                                                of the ECO stage) and 62 slew buffers
                                                of the ECO stage
   final block            80,586        R18     one slew buffer of the ECO stage's
                                                patch session
   final block            80,586        R19     the same counts, rebuilt from an empty
                                                build folder; clock root resized
   =====================  ============  ======  ==========================================

2. Frame and buffer format
==========================

2.1 Line blocks
---------------

A line beat is 16 bytes. Twelve beats form one block of 192 bytes, which is one
OSU frame. ``line_start`` is high on beat 0, the header. Beats 1 to 11 are
payload slots, and the payload count gives how many of them, from beat 1
upwards, hold payload. The header fields are listed below. Bits not listed are
stored with the frame and otherwise ignored.

.. table:: Header beat fields

   =========  ==============  ===================================================
   Bits       Field           Meaning
   =========  ==============  ===================================================
   7:0        service         service number, 0 to 255
   11:8       count           payload beats in the block, 0 to 11 valid
   12         mark            take the accepted pending rate into use here
   13         request         resize request present
   23:16      tag             request tag, returned in the answer
   47:24      rate            requested rate, beats per sweep, 8.16 fixed point
   =========  ==============  ===================================================

Every block is exactly twelve beats. ``line_valid`` may be low between beats.
The receiver counts beat positions 0 to 11. At position 0 a beat with
``line_start`` low is discarded, counted as a framing error, and the position
stays at 0. At positions 1 to 11 ``line_start`` is ignored, and a beat with it
high is counted as a framing error and taken as the payload beat of that
position. A misaligned demapper is therefore followed again from its next
block that starts at position 0.

2.2 Buffer
----------

The buffer holds twelve single-port banks of 256 words of 256 bits. The row is
the service and the bank is the word position, so each service owns twelve
words, that is two frame slots. Slot 0 lies in banks 0 to 5 and slot 1 in
banks 6 to 11. Beats 2k and 2k+1 of a block form word k, which is written to
bank 6s+k of slot s in one access. The header is beat 0, so it shares word 0
with payload beat 1. Beat 2k sits in bits 127:0 of the word and beat 2k+1 in
bits 255:128.

Only the words that hold payload are written, that is words 0 to
floor(count/2). A block with count 0 writes no word and does not change the
slot. Every write is a whole word, so no write mask is needed. The writer of a
service alternates slots, and the reader drains the counted beats of one slot
before it moves to the other.

3. Pipelines
============

Edges are numbered rising edges of ``core_clk``. A register "at edge n" takes
its new value at that edge.

3.1 Write path
--------------

The write path is fixed. A bank word is written exactly four edges after its
odd beat is captured at the pin, and its bank is known three edges before the
write.

.. table:: Write pipeline of a beat captured at edge E

   =====  =======  ==============================================================
   Stage  Edge     Action
   =====  =======  ==============================================================
   W0     E        pin register captures the beat (``line_valid`` and
                   ``line_ready`` high)
   W1     E+1      header: fields checked, accept or drop registered. Payload:
                   odd beat paired with the held even beat, write request
                   registered with its bank, row and word
   W2     E+2      write request moves toward the banks
   W3     E+3      write request at the bank inputs
   W4     E+4      bank captures the word
   =====  =======  ==============================================================

The W1 write request is also the write-bank input of the picker. The picker
keeps one copy of its valid and bank in each of its 16 groups, and
loads the copies on the same edge as the W1 register, so they always hold the
same request. A header at W1 is also the start of the header pipeline (3.3).

3.2 Read path
-------------

Let X be the edge at which the picker's inputs are loaded: the per-service
state and the W1 write-bank register. The beat reaches the client port four
edges later.

.. table:: Read pipeline

   =====  =======  ==============================================================
   Stage  Edge     Action
   =====  =======  ==============================================================
   R0     X+1      picker grants one service. The grant register holds the
                   service, bank, half and class, and the service's state is
                   advanced at the same edge
   R1     X+2      row address, bank one-hot and half registered for the banks
   R2     X+3      bank clocked with the read (write has priority at the bank)
   R3     X+4      half and pair select at each pair, select chains across
                   the strip, client register loaded
   R4              ``client_valid``, ``client_service`` and ``client_data``
                   show the beat from edge X+4
   =====  =======  ==============================================================

The bank of a read is therefore clocked at X+3, the same edge as a write whose
bank was registered at W1 on edge X. The picker skips every service whose next
read bank equals that write bank, so a bank never sees a read and a write on
one edge. The count loop counts a beat as drained at its grant. The pipeline
from grant to client port stays within six cycles, so one spare register after
the bank select can be added if placed timing needs it.

3.3 Header pipeline
-------------------

An accepted header registered at W1 on edge H starts one pass through the count
loop and the adjustment unit. Both read their memories on edge H+1 and write
their results no later than edge H+10. Every header is followed by eleven
beats, so the next header of any service reaches W1 at H+12 or later. All state
written by one header is therefore in memory before the next header of the
same service is read, and the header pipeline needs no bypass. A header
dropped by rule 1 enters neither unit. A header dropped by rule 2 enters the
adjustment unit alone, flagged as disabled, so that its request is answered.
A header dropped by rule 3 enters both as a header of count 0, so that its
mark and request are still handled.

4. Units
========

4.1 Line receiver (``bwa_line_rx``)
-----------------------------------

The line receiver holds the pin registers, the beat position counter, the
header check and the word pairing. A header is checked at W1 in the order
below, and the first rule that holds decides. A dropped block is counted once
in the named counter, and no memory or per-service state is touched by it,
except by the header pipeline pass of a block dropped by rule 2 or 3.

.. table:: Header checks at W1

   ====  ==================================================  ====================
   Rule  Condition                                           Outcome
   ====  ==================================================  ====================
   1     service >= ``SERVICES`` or count > 11               drop, malformed
   2     service not enabled                                 drop, disabled;
                                                             header to the
                                                             adjustment unit
   3     count > 0 and the target slot holds a complete      payload dropped,
         frame that the reader has not started               slot full; header
                                                             handled as count 0
   4     otherwise                                           accept
   ====  ==================================================  ====================

The target slot is the service's write slot. Rule 3 uses the picker state of
edge E, so a frame that the reader starts on edge E+1 still counts as not
started. An accepted header with count above 0 flips the write slot and marks
the service's frame as incoming. When the last payload word (word
floor(count/2)) reaches W1, the frame is complete, and the picker marks the
slot full with its count and clears the incoming flag. The accept and the
completion are registered at W1 and the picker applies them on the next edge,
so the first read of a frame reaches its bank after the last word is written.
An accepted header is counted as an accepted frame, whatever its count.

``line_ready`` is a register at the pin. It is high exactly when the core
domain is out of reset and initialized.

4.2 Picker (``bwa_picker``)
---------------------------

The picker keeps the per-service state below, and grants one service a 16-byte
read each cycle.

.. table:: Per-service picker state

   ==========  =====  ==========================================================
   Register    Bits   Meaning
   ==========  =====  ==========================================================
   wr_slot     1      slot of the next accepted frame
   incoming    1      a frame is accepted and not yet complete
   full        2      per slot: complete frame that the reader has not started
   count       2x4    per slot: payload count of the complete frame
   rd_slot     1      slot that the reader drains
   reading     1      the reader has started the frame in rd_slot
   rd_beat     4      next beat to read, 1 to 11
   rd_left     4      beats of the started frame still to read
   credit      9      read credits, saturating at 511
   ==========  =====  ==========================================================

A service has a frame when ``reading`` is set or ``full[rd_slot]`` is set. Its
next read is beat ``rd_beat`` of the started frame, or beat 1 of the frame in
``rd_slot``. Beat b of slot s lies in bank 6s + b/2, half b mod 2 (half 1 is
bits 255:128).

Three classes compete for the grant, in fixed priority:

.. table:: Grant classes

   ========  ===============================================================
   Class     Condition
   ========  ===============================================================
   critical  reading, incoming, and the incoming frame is written into
             ``rd_slot`` (the writer follows the reader in one slot)
   urgent    has a frame, and ``full`` of the other slot or incoming is set
   credit    has a frame and credit is above 0
   ========  ===============================================================

Within a class the choice is round robin over the services, from the one after
the last grant. A service is skipped when its next read bank equals the W1
write bank. Critical and urgent grants ignore credit, and both are counted as
urgent grants. A grant takes one credit when credit is above 0.

A grant of beat 1 clears ``full[rd_slot]`` and sets ``reading`` with
``rd_left`` equal to count minus one. A grant of the last beat clears
``reading`` and flips ``rd_slot``. A frame of count 1 is finished by its first
grant. Credit is held at zero in every cycle in which the service has no
frame, so credit earned during a gap cannot turn into a burst.

The urgent class rises as soon as the header of the next frame is accepted,
not when that frame completes, so a full-rate service is drained before its
third frame is checked. The critical class protects the started frame that a
new frame overwrites in the same slot. Its words are written from four edges
after the header's W1, two edges apart. The picker takes the accept one edge
after W1, and a critical reader that then reads one beat per cycle stays at
least one edge ahead of the writer. Only one
frame is incoming at a time, apart from a two-cycle overlap at block
boundaries, so at most one service is critical at a time in steady state.

The credit of a service is its stored count minus its pending take. A grant
at edge G that finds credit above 0 flags a take at G, and the take is
subtracted at G+1, so a second grant at G+1 sees the reduced credit.

The credit update takes two edges. The sweep announces every visited service
in the cycle before edge C, and its add (at most 255 plus a phase carry, so
256) is registered at C. The picker decodes the announced service and reads
its credit in that cycle, so the cycle of the add holds no decode and no
256-way select.

.. table:: Credit update of service n, announced in the cycle before edge C

   =====  ==============================================================
   Edge   Action
   =====  ==============================================================
   C      one-hot credit select registered for n, with the stored count
          and pending take of n. Both are registered as zero when n has
          no frame in the cycle before C, because C then clears the
          credit
   C+1    registered count, minus the registered take, minus the take
          flagged at C, plus the add, saturated at 511, written to n. If
          n has no frame in the cycle before C+1, the credit is cleared
          instead
   =====  ==============================================================

Edge C changes the stored count of n only by the registered take or by the
clear, and both are taken into account. A credit of n at C is impossible,
because the sweep announces consecutive services and ``SERVICES`` is at least
2, and the picker asserts that no service is selected on two consecutive
credit edges. A stall of the sweep at the wrap of an odd ``SERVICES`` leaves a
cycle without an announce, and the add always follows its announce by one
edge. A take is flagged only when credit is above 0, so the sum is never
negative and at most 511 + 256, and 10 bits hold it exactly. Reset clears the
select, and no service is announced before the sweep's initialization ends.

Measured from the sweep's register-file read at edge V of a service, the
service is announced in the cycle after V+1, its add and select are
registered at V+2, and its new credit is seen by the grant logic from V+3.

Neither a full target slot nor a critical reader can be reached from the
ports. Every block is exactly twelve beats, so headers reach W1 at least
twelve edges apart. A service becomes urgent one edge after the W1 of its
next header, and only the service of the block on the line can be urgent. An
earlier urgent service read its frame alone, one beat per edge, and ended it
within its own block. The block on the line writes the other slot of that
service, so its reader is never skipped. Frame k is therefore granted from
two edges after the W1 of frame k+1 and ends before the header of frame k+2
reaches W1. Rule 3 finds that slot empty, and the reader has left it before
frame k+2 is accepted. Both the slot-full drop and the critical class remain
as margins for a reader that loses grants, and both are checked by the unit
testbenches of the picker and the line receiver.

The picker also answers the count loop's fill query: the payload beats held by
a service (``rd_left`` of the started frame plus the counts of full slots) at
the header's W1 edge, registered two edges later.

4.3 Buffer (``bwa_buffer``)
---------------------------

The buffer holds the twelve bank wrappers, the per-bank address and enable
multiplexers (write wins) and the read select. Each pair of banks reduces its
two 256-bit read words to one 128-bit word (half and pair select) in its pin
channel. The six pair words are joined by two OR chains that run from the ends
of the bank row to the centre gap, where the last OR feeds the client
register, so that one 128-bit word crosses each bank. Each pair word and each
chain link is kept as a net through synthesis, which therefore never merges
terms of distant banks into one gate. Read data of a bank that was not read in
that cycle is never selected.

4.4 Sweep (``bwa_sweep``)
-------------------------

The sweep visits one service per cycle, in order from 0 to ``SERVICES`` - 1,
and adds the active rate to the phase. The overflow, the integer part of the
sum, is added to the service's credit. The sweep announces each credited
service to the picker one edge before its add (4.2).

.. table:: Sweep word (register files, service n in file n mod 2, row n/2)

   ======  =============  =====================================================
   Bits    Field          Written by
   ======  =============  =====================================================
   15:0    phase          sweep, every visit
   39:16   active rate    count loop, each accepted header
   63:40   pending rate   adjustment unit, each accepted request
   ======  =============  =====================================================

Each writer writes only its own field through the bit mask, so the
read-modify-write of the phase never overwrites a new rate. The sweep has
priority on both ports of a register file, and it uses each file on alternate
cycles, so a rate write or a read for the header pipeline or the ring waits at
most two cycles. The one exception is at the wrap of an odd ``SERVICES``,
where two consecutive services use one file. A pending-rate read that finds
its file busy on its first edge then takes the port on its second edge, and
the sweep skips one cycle. Rates are in beats per sweep with 16 fraction bits, so a
full-rate service collects up to about 235 credits per sweep.

4.5 Count loop (``bwa_count_loop``)
-----------------------------------

On each accepted header the count loop turns the payload count and the fill
into the service's active rate with a first-order sigma-delta step.

.. table:: Count loop word (register files, service n in file n mod 2, row n/2)

   ======  =============  =====================================================
   Bits    Field          Meaning
   ======  =============  =====================================================
   23:0    nominal        nominal rate, 8.16
   31:24   residue        sigma-delta residue, signed, -128 to 127
   47:32   frames         headers handled for the service, wrapping
   63:48                  zero
   ======  =============  =====================================================

The step uses the header's payload count c, the fill f from the picker and the
stored residue r, with a target fill of 11 beats:

.. table:: Count loop step

   ==================  ========================================================
   Quantity            Value
   ==================  ========================================================
   v                   r + (f - 11)
   y                   +1 if v >= 0, else -1
   new residue         v - 8y, saturated to -128 and 127
   base                pending rate if the header marks an accepted request,
                       else nominal
   corrected           base + y * (c * 4096)
   active rate         corrected limited to the service's allowed range: below
                       the minimum gives the minimum, then above the maximum
                       gives the maximum
   new nominal         base
   frames              frames + 1
   ==================  ========================================================

While the fill stays within 3 to 19 beats at every header, the residue stays
within -8 to 7. A fill below 3 or above 19 moves it by ``|f - 11| - 8`` a
header, so a service whose far end's rate differs from its nominal rate by
more than c * 4096 drives the residue to -128 or 127, where it saturates. v is
formed in 10 bits (-139 to 147), so y always has the sign of v. The allowed range and the mark decision come from the adjustment unit in
the same header pipeline. Headers of a disabled service do not enter the
count loop.

4.6 Adjustment unit (``bwa_adjust``)
------------------------------------

The adjustment unit runs the resize protocol: request, answer, mark. Its state
is one word per service in the adjustment memory, plus a register of 256
answer-waiting flags.

.. table:: Adjustment word (one row per service)

   ======  ================  ===================================================
   Bits    Field             Meaning
   ======  ================  ===================================================
   23:0    allowed minimum   lowest rate that a request may ask for
   47:24   allowed maximum   highest rate that a request may ask for
   55:48   answer tag        tag of the last answer
   57:56   answer status     status of the last answer
   58      pending           a request is accepted and waits for its mark
   63:59                     zero
   ======  ================  ===================================================

A header is handled in this order. The mark comes first, then the request.
The header of a disabled service is handled as if its pending flag were clear
and its request out of range, and it writes pending 0.

.. table:: Resize handling of one header that passes the header pipeline

   ==============================================  ============================
   Case                                            Outcome
   ==============================================  ============================
   mark, pending set                               pending rate becomes the
                                                   nominal rate from this
                                                   frame on, pending cleared
   mark, pending clear, or service disabled        ignored, counted as a stray
                                                   mark
   request, the service's answer still waiting     no answer, counted as a
                                                   request overrun
   request, pending set (after the mark step)      answer busy
   request, rate outside the allowed range, or     answer rejected
   service disabled
   request, otherwise                              answer accepted, pending
                                                   set, pending rate stored in
                                                   the sweep word
   ==============================================  ============================

Answers go out on ``rovh_*`` (see the interface document). The output register
loads when ``rovh_ready`` is high or ``rovh_valid`` is low. Behind it sits one
staging register. A new answer goes to the staging register when that is
free. Otherwise the answer's tag and status stay in
the adjustment word and the service's answer-waiting flag is set. While the
staging register is free, a round-robin search over the waiting flags reads the
next waiting answer from the adjustment memory into it. Every answer is
therefore sent exactly once, in order per service, and none is lost however
long ``rovh_ready`` stays low. The staging register counts as full from a
search read until its data is loaded. The waiting flag is set on the edge on
which the answer is written to the adjustment memory. The header pipeline has
the memory port first, a ring access second and the search third. The pending
rate is written only after the read for a mark in the same header has
returned. The edges of the pipeline are given in section 11.2.

The header of a disabled service never writes the count loop, so the rates
of a service that is being reconfigured change only by ring writes. A ring
write of 0 to ENABLE is also passed to the adjustment unit as a register
write that clears the service's pending flag. It takes the memory port by the
rules of a field write, so it lands after the write-back of every header
checked before the enable changed. A pending flag left by a mark that rule 1
dropped is therefore cleared when the service is reconfigured.

The far end sends at most one request per service before it receives the
answer, and marks only after an accepted answer. The model check of this
protocol (section 11) covers both rules, with enables and disables by the
host at any time.

4.7 Ring node and crossing
--------------------------

The ring node (``bwa_ring_node``, ``ring_clk``) parses packets, holds the ring
status register and sends register accesses for the core over the crossing.
The crossing (``bwa_cdc_bridge``) is a four-phase handshake. The request
(write flag, address, data) is held stable while its request level is high,
and the response (status, data) is held stable while its acknowledge level is
high. Each level passes through a two-flop synchronizer. The core register
block (``bwa_core_regs``) decodes core addresses, keeps the enables and the
event counters, which hold at 0xFFFF until cleared, and reaches the memories
through ports of their units.

4.8 Client port (``bwa_client_tx``)
-----------------------------------

The client port registers hold the beat, its service number and the valid bit.
There is no backpressure.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

Three clocks enter the block. The two functional clocks are asynchronous to
each other.

.. table:: Clocks

   ==========  ==================  ===================  ======================
   Clock       Period              Uncertainty (hold,   Use
                                   setup)
   ==========  ==================  ===================  ======================
   core_clk    1.176 ns (850 MHz)  8 ps, 35 ps          traffic, memories
   ring_clk    10 ns               8 ps, 300 ps         ring node
   test_clk    10 ns               8 ps, 300 ps         scan shift only
   ==========  ==================  ===================  ======================

A clock multiplexer behind a wrapper (``bwa_clock_mux``) at each domain root
selects ``test_clk`` when ``test_mode`` is high.

5.2 Modes
---------

There are two timing modes. ``func`` holds ``test_mode`` and ``scan_en`` at 0
and times ``core_clk`` and ``ring_clk``. ``shift`` holds both at 1 and times
``test_clk`` alone. Capture is not a timed mode.

5.3 Resets
----------

Each domain has its own active-low reset input. ``bwa_reset_sync`` samples it
in three flip-flops of that domain, so the reset is both asserted and released
synchronously. The early output, after two flip-flops, clears ``line_ready``.
The main output, one edge later, resets the rest of the domain through
synchronous resets, because no ASAP7 scan flip-flop has an asynchronous reset.
In test mode both outputs are held inactive, so shift is not disturbed.

A core reset alone has the effects below. ``line_ready`` falls on the first
edge after the early reset, one edge before the rest of the core is reset, so
a beat is never accepted by logic that is in reset and the demapper sees
``line_ready`` change only at a clock edge.

.. table:: Core reset alone

   ==================================  =======================================
   Item                                Effect
   ==================================  =======================================
   ``line_ready``                      low from the first edge after the early
                                       reset until initialization ends
   ``client_valid``, ``rovh_valid``    low from the first edge of the main
                                       reset
   picker state, enables, counters,    cleared; every service is disabled
   answer-waiting flags
   state memories                      all 256 rows of the five state memories
                                       written to zero by the initialization
                                       sweep, then ``line_ready`` rises
   frames in flight                    lost
   ring node                           unaffected; every access to a core
                                       register is answered not ready until
                                       the core is initialized; a handshake in
                                       flight is abandoned and answered not
                                       ready; the sticky core-reset status bit
                                       is set
   ==================================  =======================================

A ring reset alone clears the ring node and the ring side of the crossing. The
core side of the crossing takes a synchronized copy of the ring reset and
clears its handshake state, so that a request whose level it has not yet seen
is never acted on. A request that the core has already taken completes, and
its response is discarded. Traffic continues through a ring reset.

The first cycle after each reset is ordinary. A line beat in the first cycle
with ``line_ready`` high is accepted, and a ring packet whose first byte is
sampled on the first edge after the ring node leaves reset is parsed. Bytes
sampled while the node is in reset are dropped (interface, section 2.1).

A reset input must stay low for at least ten cycles of the slower clock that
samples it, so that both domains see it and the sticky core-reset bit is set.
A shorter core reset still makes the ring node answer not ready, because the
initialization lasts far longer. The synchronized core reset and the
initialized flag are passed into the ring domain through ``bwa_sync``. Every crossing keeps its bound in both modes,
because ``test_clk`` reaches both domains in shift and the synchronizer
flip-flops are not scanned.

6. Memories
===========

Seventeen macros are used, all from the ASAP7 platform of the installed flow.
Their Liberty is typical only, so they carry a 10% derate at every corner and
timing that rests on them is an estimate. The project's own behavioral model
of each macro type is used in simulation, because the platform's models are
missing or have other ports.

.. table:: Macros

   ===================  =======================  ===========  ==================
   Instances            Macro                    Size (um)    Use
   ===================  =======================  ===========  ==================
   12, banks 0 to 11    fakeram7_256x256         33.25 x 84   ring buffer
   2                    fakeregfile_128x64       8.36 x 33.6  count loop state
   2                    fakeregfile_128x64       8.36 x 33.6  sweep state
   1                    fakeram_256x64           16.72 x 42   adjustment state
   ===================  =======================  ===========  ==================

The models behave as follows. A single-port macro with ``ce_in`` high reads
the addressed word into ``rd_out`` on the clock edge, before any write of the
same edge, and writes ``wd_in`` when ``we_in`` is high. With ``ce_in`` low
``rd_out`` holds. A register file reads on ``rclk`` when ``ren_in`` is high
(the old word when the same row is written on that edge) and writes the bits
whose ``wmask_in`` bit is high on ``wclk`` when ``wen_in`` is high. Every
macro needs 50 ps of hold on every input.

7. Floorplan
============

The outline is a 4:1 strip, long side east-west, fixed at RTL freeze from the
frozen netlist. The table below derives it. The standard-cell area is that of
the synthesized netlist with the scan flip-flops swapped in, as the flow
floorplans it, and utilization counts the macros.

.. table:: Outline at RTL freeze

   ==============================  ===================
   Item                            Value
   ==============================  ===================
   Macro area                      35,341.8 um2
   Standard-cell area              8,686.3 um2
   Utilization                     50%
   Core area needed                88,056 um2
   Core (550 rows of 0.27 um)      594.00 x 148.50 um
   Core area                       88,209 um2
   Margin, each side               2.16 um
   Die                             598.32 x 152.82 um
   Die area                        91,435 um2
   ==============================  ===================

The core height is rounded to whole rows and the width to whole sites, at
four times the height. The margin is a multiple of both the row height and
the M4 pitch, so macros flush with the core edge keep their pins on tracks.
Before the freeze the core was 585.36 x 146.34 um, from a planned cell area
of 7,500 um2.

The twelve banks form one row flush with the south core edge. They stand in
six mirrored pairs (MY, R0), each pair facing a pin channel of about 20 um
that holds the pair's address, enable and write-data buffers and its half
and pair select. The backs of adjacent pairs abut. A gap of about 40 um between
the third and fourth pair, under the clock entry, holds the ends of the select
chains and the client port registers, and the client pins sit on the south edge across that
gap. The north band, about 62 um high, holds the logic: the line port and
write assembly at the middle of the north edge, the picker below them, the
count loop with its register files to the west, the sweep with its register
files to the east, the adjustment unit with its memory beside the ``rovh_*``
pins, and the ring node, the crossing and the scan and reset control at the
west end. The small macros stand flush with the north core edge. Signals use
M1 to M7.

The final block of run R15 keeps this outline (die 598.32 x 152.82 um, core
594.00 x 148.50 um). Its standard cells take 10,438.8 um2 and its macros
35,341.8 um2, a utilization of 52.2% with the macros, and no signal net is
routed above M7.

8. Power
========

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
10.8 um, M8 straps at 5.4 um and an M9 mesh at 21.6 um (pitches per rail),
with the supply pins of the block on M9. M5 straps over each bank reach its
M4 supply pins. A register file draws about 5.7 mW within its 8.36 um width,
more than one or two core straps of a rail can carry, so it has M5 straps of
its own at 1.08 um with a cut on every M4 supply pin. The M8 pitch puts a V8
array of each rail within 3.8 um of every feed point along its M9 strap. With
M8 at the M9 pitch, a feed point could be 19 um of M9 away from the nearest
V8 array of its rail, and run R10 read 5.35% of drop on VDD and 5.41% on VSS
at the register files of the north band. Static IR drop is analyzed at SS
with the workload's activity, 2.5 mW per bank and 1.0 mW per smaller macro.
The limit is 3% per rail.

The block is fed at points on its M9 pins, not along whole straps. The chip's
bump plan is not fixed yet, so the feed points assume one bump per rail on a
grid of 43.2 x 50 um, which is the pitch of the M9 mesh (21.6 um, the two
rails alternating) times two along the strip, and a third of the core height
across it. The table gives the resulting points.

.. table:: Supply feed points

   ======  ====================================  ==================
   Rail    x (um)                                y (um)
   ======  ====================================  ==================
   VDD     11.36 + 43.2 k, k = 0 to 13           25, 75, 125
   VSS     29.16 + 43.2 k, k = 0 to 12           25, 75, 125
   ======  ====================================  ==================

9. Clock tree and schedule
==========================

``core_clk`` enters at the middle of the north edge, where its clock
multiplexer stands. A placed trunk of SLVT buffers carries it to the
registers. A ``BUFx24`` root in the middle of the north band drives four trunk
nodes 100 um apart along the band, and each node feeds the taps of two 50 um
columns and of the bank channels below them. The 34 taps are ``BUFx16f``
buffers with at most 500 registers each, and every channel that holds
registers has a tap at its head, so that one branch runs down each channel.
A branch of its own serves the centre gap. Each clock gate has a ``BUFx24`` beside it that drives one tap for each
channel its registers sit in. Under each tap the flow's tree builder places a
tree of ``BUFx12f`` buffers, with clock wires estimated as M5. After the tree,
SLVT ``BUFx2`` delay cells go in front of the early taps until the middle of
every tap's arrival range is within 10 ps of the latest.

The macro clock pins are taken off the register tree. Each macro gets one
``BUFx12f`` beside its clock pins. The macro buffers near one trunk node hang
from a ``BUFx24`` feed buffer beside that node, driven from the node's input,
so that the node drives its taps alone; each macro skips the tap and the
tree below the tap and is early by construction. Delay cells ahead of the
macro buffer set each macro's offset. Insertion delay must stay
within 350 ps, and skew within 80 ps among flip-flops without a scheduled
offset. The clock schedule groups the macros by the trunk node that feeds
them, in three groups (``macro_west``, ``macro_center`` and
``macro_east``), each with one offset at SS, one at FF and a tolerance of
20 ps. The offset of a branch follows the place of its node along the trunk,
and the long branch wires of the west and east groups shrink their offsets
from SS to FF more than those of the centre group, so one offset for all
macros cannot hold at both corners. The offsets are set where this
construction puts the macros, at which the macro paths keep their setup and
hold. The schedule and its reasons are in the clock schedule document,
section 2. ``ring_clk`` and ``test_clk`` get
ordinary trees from the tree builder. After the tree, each clock net with a
sink slower than 60 ps at SS gets a buffer for each cluster of its sinks,
because the tree builder has no slew target and sign-off allows 60 ps at TT.

The plan put the trunk on M6 and M7. The global router takes clock nets on
M4 to M7 as a whole, and no layer is fixed for the trunk nets alone.

On the final block of run R15 the project's clock check measured the latest
``core_clk`` sink at 351.5 ps at SS, 1.5 ps over the limit, and at 244.7 ps
at FF. The ECO stage now sizes the tree's root buffer by the latest sink's
arrival (a ``BUFx12f`` in place of the ``BUFx24``), and on the final block
of run R19 the latest sink came at 345.7 ps at SS and 239.1 ps at FF, with
skew 48.9 and 58.1 ps. The skew among flip-flops without an offset was 48.9 ps at SS and
58.8 ps at FF, and every macro clock pin lay within the tolerance of its
group at both corners (an estimate, since the macro views are typical
only).

10. Test
========

All flip-flops are scan flip-flops except those of the synchronizers and reset
synchronizers. Eight chains are shifted by ``test_clk``. Chains 0 to 6 hold the
core domain and chain 7 the ring domain, so no chain crosses a domain, and
chains are stitched in placement order. The ASAP7 scan flip-flop has only an
inverted output, so each chain inverts at every stage. ``scan_out`` is gated by
``scan_en`` at the pin, so it is constant in functional mode. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``bwa_clock_gate``, with the test enable tied to
``scan_en``.

11. Resize protocol model
=========================

The resize protocol of section 4.6 is checked with two Murphi models before the
adjustment unit is written. The message model holds the far end and the block
as exchanges of headers and answers. The pipeline model holds the adjustment
unit cycle by cycle. Both are explicit-state runs of rumur, and ``make model``
generates, compiles and runs every configuration below. A run fails on any
error, on a time-out after five minutes and on an empty state space.

11.1 Message model
------------------

The far end sends headers into a line that holds up to two headers. A header
may carry a mark, a request with a tag and a rate, or neither. The far end
marks only after an accepted answer, and it sends a second request to a service
only in the configuration that lets it break its rule. The block takes the
headers in order and applies the table of section 4.6, mark first. Answers pass
through the staging register, the waiting flags with the round-robin search,
and the output register. The far end holds ``rovh_ready`` low for any time and
raises it only while ``rovh_valid`` is high. Each header carries, as a check
value, the rate that the source mapper uses from that frame on.

Two services, three rates and an allowed range of rates 1 to 2 are used, so a
request can be accepted, rejected or busy and a mark can change the rate.

11.2 Pipeline model
-------------------

The pipeline model holds the adjustment word of each service (pending flag,
answer tag and status), the pending rate of the sweep word, the waiting flags,
the single port of the adjustment memory with its read register, the staging
register, the output register and the search pointer. One rule is one edge of
``core_clk``. Each edge chooses the level of ``rovh_ready``, whether a header
reaches W1, and whether a waiting pending-rate access gets its register-file
port. The pipeline keeps the edges below, which were decided with the model
(11.5).

.. table:: Adjustment unit edges of a header at W1 on edge H

   ==========  =================================================================
   Edge        Action
   ==========  =================================================================
   H           header registered at W1; pending-rate read requested when the
               mark bit is set
   H+1         adjustment word read
   H+1 to H+3  pending-rate read done (the sweep goes first)
   H+2         mark and request decided; the waiting flag of the service is
               sampled for the overrun test
   H+3         answer offered to the staging register; adjustment word written
               back; waiting flag set when the answer stays in memory
   H+4         allowed range and mark decision to the count loop;
               pending-rate write requested when the request is accepted
   H+6 to H+8  pending-rate write done (the sweep goes first)
   ==========  =================================================================

A header may start once every action of the previous header is done, which is
earlier than the twelve edges of section 3.3, so the memory port is loaded more
than in operation. Two services of the 256 are kept, with a tag of one bit, and
up to two answers of one service may be outstanding.

11.3 Checks and runs
--------------------

The checks are listed below. Every check was seen to fail, each with a
mutation that breaks one rule of the design. ``make model`` runs every mutation
and expects the named check to fail. Deadlock detection of rumur is on in every
run. It stopped one early pipeline run in which the edge counter was held at
H+10, and no mutation reruns it.

.. table:: Checks of the resize models

   ========  ==========================================  =============================
   Model     Check                                       Mutation that trips it
   ========  ==========================================  =============================
   message   every request answered: with the line,      1, a request dropped with its
             staging and output registers empty and no   header
             flag set, no request is outstanding
   message   rate at the marked frame: the nominal rate  2, a mark dropped with its
             equals the rate of the source mapper at     header
             every header taken
   message   one accepted answer per mark                3, no busy answer
   message   answers in request order, each once         4, flag not cleared by the
                                                         search; 5, no overrun test
   message   overrun only from a far end that breaks     4
             its rule
   message   accepted rate inside the allowed range      6, no range test
   message   answers drain (liveness)                    7, no search
   pipeline  answer data and order: service, tag and     5, no overrun test
             status of every transfer equal the
             reference
   pipeline  staging register overwritten                1, no staging reservation
   pipeline  search reads a written answer               2, flag set at H+3 with the
                                                         write-back at H+10
   pipeline  pending rate at the mark equals the rate    3, pending-rate write from the
             of the accepted request                     undelayed decision
   pipeline  one adjustment memory access per edge       4, search ignores the header
   pipeline  every answer sent                           6, held answer never flagged
   pipeline  answers drain (liveness)                    7, no search
   ========  ==========================================  =============================

The runs that must pass are listed below with the measured state counts and
verifier times on a 15-thread host.

.. table:: Passing runs

   ====================  ==================================================  ===========  =======
   Run                   Size                                                States       Time
   ====================  ==================================================  ===========  =======
   messages              2 services, 4 tags, 3 rates, 1 outstanding          5,704,448    41 s
                         request, 2 headers in the line
   messages_overrun      2 services, 3 tags, 2 rates, 2 outstanding          2,982,960    20 s
                         requests, 1 header in the line
   pipeline              2 services, 2 tags, 3 rates, 2 outstanding          5,215,216    122 s
                         answers, write-back at H+3
   pipeline_late_write   as pipeline, write-back at H+10, no liveness        13,304,136   29 s
   ====================  ==================================================  ===========  =======

The liveness check of the late write-back run would take about five minutes,
so it was removed from that run. The fifteen mutation runs take about two and
a half minutes together, compilation included.

In two further runs the host writes ENABLE at any edge, one ring access at a
time (constant ``HOST``). The header of a disabled service passes the
adjustment unit with the enable taken at W0, and the write of 0 to ENABLE
clears the pending flag. The message model takes that clear as one step after
the enable changes. The pipeline model reads and writes the word on the memory
port under the rules of the register port, on any free edge from the one after
the ENABLE write, so the clear meets every header read and write-back. With
``LOSSY`` set, the far end of a service that the host reconfigures can lose a
mark in a block dropped by rule 1. A far end whose accepted request was
cancelled by a disable is out of step, and its rate is no longer compared.
Four checks hold in these runs besides the others: the pending flag is clear
once a disable has been handled, the request of a disabled service is
answered rejected, the nominal rate changes only at a mark while the service
is enabled, and every far end can again come to hold an accepted answer
(liveness). The sizes and times below are on four verifier threads, beside a
place-and-route run, where the whole set of runs took about 14 minutes.

.. table:: Runs with the host

   ================  =============================================  =========  =====
   Run               Size                                           States     Time
   ================  =============================================  =========  =====
   messages_enable   service 0 disabled and enabled, lossy marks,   3,666,752  60 s
                     2 tags, 3 rates, 1 outstanding request,
                     1 header in the line
   pipeline_enable   both services disabled and enabled, 2 tags,    863,456    110 s
                     3 rates, 1 outstanding answer, write-back at
                     H+3
   ================  =============================================  =========  =====

Each new check was seen to fail on a mutation of its own, listed below.

.. table:: Checks tripped by the mutations of the host runs

   ========  ====================================  ==============================
   Model     Mutation                              Check that fails
   ========  ====================================  ==============================
   message   8, no clear at ENABLE 0               pending cleared by a disable
   message   9, disabled request not answered      every request answered
   message   10, disabled mark applies the         nominal changes only at a mark
             pending rate                          while enabled
   message   11, no range override when disabled   request of a disabled service
                                                   rejected
   message   lossy far end, host never writes      resize possible (liveness)
             ENABLE (run messages_lossy)
   pipeline  8, no clear at ENABLE 0               pending cleared by a disable
   pipeline  9, register read on the edge before   pending cleared by a disable
             a header write-back, which then
             takes the port
   ========  ====================================  ==============================

11.4 Not covered
----------------

The models leave out the items below.

* Ring accesses to the adjustment memory and to the sweep words other than
  the clear at ENABLE 0, the initialization sweep and resets.
* A request lost in a block dropped by rule 1. It is never answered, and the
  far end has to give it up by a time-out of its own.
* The host in the runs without ``HOST``, and more than one reconfigured
  service in the message model.
* The count loop step, the clamp to the allowed range and the credits. Rates
  are symbols, and the model checks only which rate is taken into use.
* More than two services, overlapping headers, and the real timing of the sweep.
  A pending-rate access waits 0 to 2 edges, chosen freely for each access.
* The answer tag and status of a word whose answer has left the memory, so the
  ANSWER register is not checked.

11.5 Findings and decisions
---------------------------

Six counterexamples were found by the models. Two concern the protocol as
specified and four the pipeline choices on which the specification is silent.
The lock of a disabled service below was found in simulation at the ports and
is now covered by the host runs.

**Request in a dropped header.** A request whose header is dropped for a full
slot (rule 3) is never answered. The far end waits for the answer and, by its
rule, sends no other request to that service.

**Mark in a dropped header.** A mark whose header is dropped for a full slot is
lost. The source mapper uses the new rate from the marked frame on while the
block keeps the old one, and the pending flag stays set, so every later request
of the service is answered busy.

Decision: a header dropped by rule 3 loses only its payload. It passes through
the header pipeline as a header of count 0, with its mark and request, and the
block is counted in DROP_FULL. Rule 3 is expected to be rare, because a
service is drained before its third frame is checked (4.2), but a single drop
would otherwise lock the protocol of that service.

**Mark or request of a disabled service.** A header dropped by rule 2 that
never reaches the adjustment unit leaves the same lock: a request in it is
never answered, and a mark in it leaves the pending flag set, so every later
request is answered busy even after the service is enabled again.

Decision: the header of a disabled service passes the adjustment unit, flagged
as disabled, and is answered as in section 4.6 (request rejected, mark stray,
no count loop write). A ring write of 0 to ENABLE clears the pending flag, so
reconfiguring a service also clears a flag that a mark dropped by rule 1 left
set. Rule 1 still drops the whole header, because a malformed header cannot be
trusted.

**Stale mark after a disable.** A far end that still holds an accepted answer
when its service is disabled and enabled again can send a new request, which
is then accepted. Marks carry no tag, so its next mark applies the new pending
rate, whichever request the far end meant. Decision: none in the block. A far
end must drop its accepted answers when its service is reconfigured.

**Search read and new answer meet at the staging register.** The search reads a
waiting answer from the memory one edge before the data reaches the staging
register. A new answer that finds the staging register empty in that cycle
enters it on the same edge as the search data, and one answer is lost.

Decision: the staging register is reserved from the search read until its data
is loaded, and a reserved staging register is full for a new answer. The search
reads only when the staging register is empty at the start of the cycle and no
new answer enters it on that edge.

**Flag set before the write-back.** With the waiting flag set at H+3 and the
word written at H+10, the search reads the word before the answer is in it and
sends the previous tag and status.

Decision: the waiting flag is set on the edge on which the word holding the
answer is written, and the write-back is placed at H+3.

**Pending-rate write before the mark reads it.** A header that marks an
accepted request and carries a new request needs the old pending rate for the
count loop and writes the new one. When the read waits two edges behind the
sweep and the write is requested straight from the decision, the write lands
first and the new request's rate is taken into use at the mark.

Decision: the pending-rate write is requested at H+4, after the read has
returned, so it can never overtake the read.

**Search and header on the memory port.** The adjustment memory has one port.
A search read on H+1 or H+3 of a header meets the header's read or write-back,
and the header pipeline cannot wait.

Decision: the header pipeline has the port first, a ring access second and the
search third.

The specification was silent on the points below, which were decided as
follows.

* Every accepted header reads its adjustment word at H+1 and writes it at H+3,
  whether or not it carries a mark or a request.
* The pending-rate read is requested for every header with the mark bit set,
  before the pending flag is known.
* A new answer is offered to the staging register once, at H+3. When it is not
  taken, it waits in memory with its flag.
* The search picks the next waiting flag in round-robin order after its last
  pick, from the flags as they stood three edges before its read. A flag set
  on either of the two edges before the read can therefore be passed over for
  one round.
* An answer in the staging or output register is not waiting. A second request
  of that service, which only a far end that breaks its rule sends, is
  evaluated and answered after the first.
* The answer tag and status of the word are written for every evaluated
  request, also when the answer goes straight to the staging register, and are
  kept by a header without a request or with an overrun.
* ``rovh_ready`` enables the staging register and, through the decision at
  H+3, the waiting flag, as well as the output register.

11.6 Bench sequences
--------------------

Each counterexample and the overrun case are kept as a header sequence under
``tests/cases`` for the bench. A line holds one block in hexadecimal: service,
count, mark, request, tag, rate and a 12-bit ``rovh_ready`` mask. Bit i of the
mask is the level of ``rovh_ready`` on the edge that captures beat i of the
block. Blocks follow each other without gaps, and after the last block
``rovh_ready`` stays high until every answer is out. Services 0 to 3 are
enabled with NOMINAL 040000, ALLOWED_MIN 020000 and ALLOWED_MAX 100000. A
comment line gives the expected answers as service/tag/status in transfer
order. The timed masks rest on the edges of 11.2.

.. table:: Resize bench sequences

   ==========================  =================================================
   Sequence                    Case
   ==========================  =================================================
   resize_staging_race         search data and a new answer due on one edge
   resize_flag_before_write    waiting answer read two edges after its
                               write-back
   resize_mark_and_request     mark and new request in one header, at two
                               alignments to the sweep
   resize_port_conflict        search ready on the edge of a header read
   resize_drop_request         request in a block dropped for a full slot
   resize_drop_mark            mark in a block dropped for a full slot
   resize_overrun              second request while the first answer waits
   ==========================  =================================================

The two drop sequences need a full slot on the W1 edge of their second block,
which the bench has to force in the picker.

12. Releases
============

Release 1.1 changes three functions of release 1.0. Its ports, register map
and floorplan are those of release 1.0, and its block is laid out again from
synthesis with the same flow.

.. table:: Changes of release 1.1

   ==========================  ================================================
   Function                    Release 1.1 (release 1.0)
   ==========================  ================================================
   event counters (0x0100 to   hold at 0xFFFF until cleared (wrap to 0)
   0x0107)
   count-loop residue          v in 10 bits, residue saturated at -128 and 127
                               (8 bits, wrapping, so y could flip at a wrap)
   header of a disabled        passes the adjustment unit: request answered
   service                     rejected, mark counted as stray (dropped whole,
                               so a request was never answered and a mark
                               could leave the pending flag set)
   ring write of 0 to ENABLE   clears the service's pending flag through the
                               adjustment unit (no effect on the resize state)
   ==========================  ================================================

In the register block each counter's increment is taken only while the counter
is below 0xFFFF. The clear has priority, so a clear on the edge of an event
loads 1 also from 0xFFFF.
