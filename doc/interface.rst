.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

==========================
Cashmere-BWA interface
==========================

1. Ports
========

Every input port is captured in a flip-flop and every output port is driven by
a flip-flop, with no logic between the flip-flop and the pin, except for the
two cases in 1.2. Port timing assumes a ``BUFx4_ASAP7_75t_R`` driver and a
5 fF load on every port, because the neighbours abut.

1.1 Port list
-------------

The ports are listed below by edge.

.. table:: Ports

   ============================  ====  ======  ========  =====  ================
   Port                          Dir   Width   Clock     Edge   Budget
   ============================  ====  ======  ========  =====  ================
   core_clk                      in    1                 north  1.176 ns period
   line_valid                    in    1       core_clk  north  input 530 ps
   line_start                    in    1       core_clk  north  input 530 ps
   line_data                     in    128     core_clk  north  input 530 ps
   line_ready                    out   1       core_clk  north  output 530 ps
   rovh_valid                    out   1       core_clk  north  output 530 ps
   rovh_data                     out   64      core_clk  north  output 530 ps
   rovh_ready                    in    1       core_clk  north  input 530 ps
   client_valid                  out   1       core_clk  south  output 470 ps
   client_service                out   8       core_clk  south  output 470 ps
   client_data                   out   128     core_clk  south  output 470 ps
   ring_clk                      in    1                 west   10 ns period
   ring_rst_n                    in    1       async     west
   ring_in                       in    8       ring_clk  west   input 4.0 ns
   ring_out                      out   8       ring_clk  west   output 4.0 ns
   core_rst_n                    in    1       async     west
   test_clk                      in    1                 west   10 ns period
   test_mode                     in    1       static    west
   scan_en                       in    1       test_clk  west   input 4.0 ns
   scan_in                       in    8       test_clk  west   input 4.0 ns
   scan_out                      out   8       test_clk  west   output 4.0 ns
   ============================  ====  ======  ========  =====  ================

1.2 Exceptions to registered ports
----------------------------------

``rovh_ready`` drives the load enable of the ``rovh_*`` output register
directly, so that the port keeps ordinary valid/ready rules. 611 ps remain
for that path after the input budget and the uncertainty.

``scan_out`` is the last flip-flop of each chain ANDed with ``scan_en`` at the
pin, so it is constant in functional mode.

1.3 Line input
--------------

A beat transfers on an edge where ``line_valid`` and ``line_ready`` are both
high. ``line_ready`` is low only while the core domain is in reset or
initializing, and it changes only on a ``core_clk`` edge. The block and header
format is given in section 2 of the specification.

1.4 Client output
-----------------

``client_valid`` is high for one cycle per payload beat. ``client_service``
names the service and ``client_data`` holds the beat. Beats of a service leave
in order, and the beats of one frame leave without beats of another frame of
the same service between them. Frames of different services interleave
freely. Only payload beats leave (beats 1 to count of each accepted block).
There is no backpressure. When ``client_valid`` is low, ``client_service`` and
``client_data`` hold their last values.

1.5 Reverse overhead
--------------------

Each answer is one transfer of 64 bits, on an edge where ``rovh_valid`` and
``rovh_ready`` are both high. ``rovh_valid`` rises without waiting for
``rovh_ready``, and once high it stays high with ``rovh_data`` unchanged until
the transfer.

.. table:: Answer word

   ======  ==========  ==========================================================
   Bits    Field       Meaning
   ======  ==========  ==========================================================
   7:0     service     service of the request
   15:8    tag         tag of the request
   17:16   status      1 accepted, 2 rejected (rate outside the allowed range,
                       or service disabled), 3 busy (an accepted request still
                       waits for its mark)
   63:18   zero
   ======  ==========  ==========================================================

2. Control ring
===============

2.1 Framing
-----------

The ring carries one byte per ``ring_clk`` cycle. Between packets the byte is
0x00. A packet is eight bytes and starts with a byte whose bit 7 is high,
sampled while the node is between packets. The next seven bytes belong to the
packet whatever their value.

.. table:: Packet bytes

   ======  =====================  ==============================================
   Byte    Command                Response
   ======  =====================  ==============================================
   0       1, kind (bits 6:5:     1, kind 2 (bits 6:5), tag (bits 4:0)
           0 read, 1 write),
           tag (bits 4:0)
   1       hop count              status
   2       address bits 15:8      address bits 15:8
   3       address bits 7:0       address bits 7:0
   4 to 7  data, bits 31:24       read data, or the write data returned
           first
   ======  =====================  ==============================================

Kind 3 is reserved and forwarded unchanged, like a response.

The ring node leaves reset on the third ``ring_clk`` edge that samples
``ring_rst_n`` high. The upstream ring must carry 0x00 from the assertion of
``ring_rst_n`` until then, and a packet whose first byte is sampled on the
next edge is parsed.

2.2 Hop-count addressing
------------------------

Every node forwards the byte stream with a delay of three ``ring_clk`` cycles.
A command with a hop count above 0 is forwarded with the hop count reduced by
one. A command with hop count 0 is taken by the node, which sends eight 0x00
bytes in its place. The node then carries out the access and sends the
response as a new packet once the access is done. Responses are forwarded
unchanged. The controller keeps one command on the ring at a time and waits
for its response. A command that reaches a node while that node still works
on an earlier one is taken and discarded without a response.

The response leaves only while the node's middle stage is between packets, so
a packet already passing delays it, and the response then follows that packet
directly. A packet whose start byte arrives while the response goes out is
replaced by 0x00 bytes. A write response returns the write data, and a read
that fails returns zero data. When no packet passes the node, a local access
answers ten ``ring_clk`` cycles after its first byte is sampled, and a core
access within sixteen at the rated clock periods.

.. table:: Response status

   ======  =============  ======================================================
   Value   Name           Meaning
   ======  =============  ======================================================
   0       ok             done
   1       not ready      core register while the core is in reset or
                          initializing, or the handshake was abandoned
   2       bad address    no register at this address
   3       refused        write to a read-only register, or to a rate register
                          of an enabled service
   ======  =============  ======================================================

3. Registers
============

Addresses are 16 bits. Registers are 32 bits wide, and unused bits read as
zero. The ring-local registers answer in every state of the core.

.. table:: Register map

   ===============  ============  =====  =======================================
   Address          Name          Type   Content
   ===============  ============  =====  =======================================
   0x0000           STATUS        ring   bit 0 core ready (read only), bit 1
                                         core reset seen. Bit 1 is set on
                                         every ``ring_clk`` edge on which
                                         the ring node, out of its own
                                         reset, sees the core reset
                                         synchronized to ``ring_clk``. A
                                         write of 1 or a ring reset clears
                                         it.
   0x0001           SERVICES      ring   the ``SERVICES`` parameter, read only
   0x0100           FRAMES        core   accepted frames
   0x0101           DROP_BAD      core   blocks dropped as malformed
   0x0102           DROP_OFF      core   blocks of disabled services dropped
   0x0103           DROP_FULL     core   blocks dropped because the slot was full
   0x0104           FRAMING       core   framing errors
   0x0105           URGENT        core   critical and urgent grants
   0x0106           STRAY_MARK    core   marks with no accepted request, and
                                         marks of disabled services
   0x0107           OVERRUN       core   requests while an answer was waiting
   0x1000 + 16n     ENABLE        core   bit 0 service n enabled. A write of
                                         0 also clears the service's pending
                                         flag (ANSWER bit 10).
   0x1001 + 16n     NOMINAL       core   bits 23:0 nominal rate
   0x1002 + 16n     ALLOWED_MIN   core   bits 23:0 allowed minimum
   0x1003 + 16n     ALLOWED_MAX   core   bits 23:0 allowed maximum
   0x1004 + 16n     ACTIVE        core   bits 23:0 active rate, read only
   0x1005 + 16n     PENDING       core   bits 23:0 pending rate, read only
   0x1006 + 16n     SERVICE_FRM   core   bits 15:0 headers of service n
                                         handled by the count loop, read
                                         only
   0x1007 + 16n     ANSWER        core   bits 7:0 last answer tag, 9:8 its
                                         status, 10 pending, 11 answer waiting;
                                         read only
   ===============  ============  =====  =======================================

The counters at 0x0100 to 0x0107 are 16 bits and hold at 0xFFFF, so that a
count between two reads is never lost by a wrap. A write of any value clears
one, and an event in the cycle of the clearing write is kept, so the counter
then reads 1. Every other address, and every service register with n at or
above ``SERVICES``, answers bad address. NOMINAL, ALLOWED_MIN and ALLOWED_MAX
can be written only while the service is disabled, and a write to an enabled
service is refused. Disabling a service drops its later blocks, and the frames
already buffered are still read out at its active rate.

A service is reconfigured by writing ENABLE 0, its rate fields, then ENABLE 1.
The write of 0 cancels a resize that is accepted and not yet marked, and the
far end must then drop that accepted answer, because a mark carries no tag and
would otherwise apply a later accepted rate. While the service is disabled, its
headers still reach the adjustment unit. A request in them is answered
rejected, and a mark in them is counted as a stray mark and changes no rate.
Every request in a block that is not malformed is therefore answered exactly
once, and the far end can resize the service again once it is enabled. A
malformed block (rule 1 of the specification, section 4.1) is dropped whole, so
a request in it is not answered.
All other service fields are read only, and a write to them is
refused. After a core reset every service is disabled and all fields read
zero.

4. Requests that meet
=====================

The outcome of every case in which two requests meet on one address or
resource is given below, or the order is stated to be free.

.. table:: Meeting requests

   ========================================  =================================
   Case                                      Outcome
   ========================================  =================================
   a read and a write on one bank in one     cannot happen: the picker skips a
   cycle                                     service whose next read bank is
                                             the bank written on the edge where
                                             the read would arrive
   two headers of one service inside the     cannot happen: headers are at
   count loop or adjustment pipeline         least twelve edges apart and every
                                             write lands within ten
   the sweep and the count loop or           each writes its own field through
   adjustment unit on one register-file      the bit mask; the sweep goes first
   word                                      and the rate write follows within
                                             two cycles
   a ring access and the initialization      the ring access is answered not
   on one memory row                         ready until initialization ends
   a ring write and the header pipeline on   rate fields are written only while
   one memory row                            the service is disabled, and its
                                             headers then pass the adjustment
                                             unit alone, whose ring write waits
                                             for the header's write-back
   a ring read and the header pipeline on    order free: the read returns the
   one memory row                            value before or after the update
   a ring write of ENABLE and a header of    the header is checked against the
   that service                              enable as registered on its W0
                                             edge. A write of 0 clears the
                                             pending flag after every header
                                             checked before it.
   a request or a mark of a disabled         the request is answered rejected,
   service                                   and the mark is counted as a stray
                                             mark
   urgent and round-robin grants in one      critical first, then urgent, then
   cycle                                     credit; round robin within a class
   a sweep credit and a grant of one         both apply: the grant's take is
   service in one cycle                      subtracted from the credited sum,
                                             which saturates at 511
   a sweep credit of a service that has      the credit is cleared, and the
   no frame                                  add is lost
   a resize request while one is pending     answered busy; the pending request
                                             stays
   a mark and a request in one header        the mark is applied first, so the
                                             request meets no pending request
   a mark with no accepted request           ignored and counted as a stray
                                             mark
   a request while the service's answer      not evaluated and not answered;
   still waits                               counted as a request overrun
   ``rovh_ready`` low for a long time        answers wait in the staging
                                             register and as waiting flags.
                                             Each is sent once, in order per
                                             service, and the order across
                                             services is free.
   a header whose target slot holds an       payload dropped and counted; the
   unstarted complete frame                  header passes through the count
                                             loop and the adjustment unit as a
                                             header of count 0
   a header whose target slot is being       accepted; the started frame is a
   read                                      critical reader until it is read
   a ring reset during a core access         the core finishes an access it
                                             has taken; the response is
                                             discarded
   a core reset during a ring access         answered not ready; the sticky
                                             core-reset bit is set
   an event while its counter reads 0xFFFF   the counter stays at 0xFFFF
   an event in the cycle of a clearing       the clear is applied and the
   write of its counter, at 0xFFFF or at     event is kept: the counter reads
   any other value                           1
   ========================================  =================================
