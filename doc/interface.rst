Altair-RS ring interface
========================

The ring joins eight agents. Agent N (N = 0 to 7) is served by stop N and
talks to it through one valid/ready port in each direction. A register port
on its own clock gives access to control, status and counters. This note
gives everything that is seen at these ports, and the outcome wherever two
requests can meet on one resource.

Flit format
-----------

A flit is a 272-bit word, 256 bits of payload and a 16-bit header. The same
layout is used on the agent ports and on the ring.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
255:0      payload   Carried unchanged from source to destination
256        valid     The slot carries a flit
259:257    dst       Destination stop
262:260    src       Source stop
263        tok       The reservation token rides in this slot
264        own       The token is claimed
267:265    own_id    The stop that claimed the token
271:268    par       par[k] is the XOR of payload bits 64k+63 to 64k
=========  ========  ==========================================================

On ``agentN_in_data`` the stop reads only the payload (255:0) and ``dst``
(259:257). The stop writes ``src`` with its own number and generates ``par``
itself, and the ring fields are its own, so bits 256 and 271:260 of
``agentN_in_data`` are not read. An agent must not address a flit to its own
stop. Such a flit is accepted and discarded, and no counter counts it.

On ``agentN_out_data`` the stop drives:

=========  ==================================================================
Bits       Value
=========  ==================================================================
255:0      payload as carried
256        1
259:257    dst as carried (equal to N)
262:260    src as carried
263        1 when the parity of the payload does not match ``par``, else 0
264        0
267:265    0
271:268    par as carried
=========  ==================================================================

Agent ports
-----------

Both directions use the usual valid/ready handshake. A transfer takes place
at a rising edge of ``clk`` at which valid and ready are both 1.

==================  =====  ====================================================
Port                Dir    Description
==================  =====  ====================================================
agentN_in_valid     in     The agent offers a flit
agentN_in_ready     out    The stop can accept a flit. Driven from a register
agentN_in_data      in     Flit, 272 bits
agentN_out_valid    out    The stop offers a flit. Driven from a register
agentN_out_ready    in     The agent accepts the flit
agentN_out_data     out    Flit, 272 bits
==================  =====  ====================================================

Rules for the agent:

- Once ``agentN_in_valid`` is 1 it stays 1, with ``agentN_in_data`` stable,
  until the transfer takes place.
- The agent must go on accepting flits on ``agentN_out`` without waiting for
  any of its own ``agentN_in`` transfers. An agent that needs to send a
  response before it can take the next request must buffer its outstanding
  requests itself. ``agentN_out_ready`` may be held at 0 while
  ``agentN_out_valid`` is 1 for at most 1,024 cycles in a row. The ring keeps
  bounced flits in its slots, so an agent that stops draining can fill every
  slot with flits addressed to itself, and its own responses then find no
  slot. The testbench asserts this rule at every agent port.

Rules for the stop:

- ``agentN_out_valid`` stays 1, with ``agentN_out_data`` stable, until the
  transfer takes place.
- Flits from one agent to one destination are delivered in the order in
  which they were accepted. Flits from different agents to one destination
  may arrive in any order.
- Every accepted flit is delivered exactly once.
- Without contention the first cycle of ``agentN_out_valid`` at destination
  stop ``(N + h) mod 8`` comes 1 + 2h cycles after the cycle of the
  ``agentN_in`` transfer (h = 1 to 7), and one or two cycles later when the
  sending stop still holds earlier flits, the slot is taken or the
  destination is paced (see Ejection back-pressure). The farthest
  stop, h = 7, is reached in 15 cycles.
- A stop accepts one flit per cycle and can send one flit per cycle to any
  single destination, and delivers one flit per cycle to its agent.
- While the stop is in reset ``agentN_in_ready`` and ``agentN_out_valid`` are
  0, and a flit that was accepted before the reset is discarded.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake. All
inputs are sampled and all outputs change at rising edges of ``reg_clk``.

================  =====  ========================================================
Port              Dir    Description
================  =====  ========================================================
reg_req           in     Request, held until reg_ack rises, then lowered
reg_we            in     1 for a write, 0 for a read
reg_addr[11:0]    in     Byte address. Bits 1:0 are ignored
reg_wdata[31:0]   in     Write data
reg_ack           out    The access has been performed. Lowered after reg_req
reg_rdata[31:0]   out    Read data, valid while reg_ack is 1
reg_irq           out    1 while a starvation flag is set and its interrupt is
                         enabled
================  =====  ========================================================

A transfer runs as follows:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The access is performed once in the ring clock domain, and ``reg_ack``
   rises. For a read, ``reg_rdata`` is valid from the same edge.
3. The requester lowers ``reg_req``. It may change the other inputs now.
4. ``reg_ack`` falls. A new transfer may start in the next cycle.

``reg_req`` may fall right after the edge at which ``reg_ack`` rose, and
rise again right after the edge at which ``reg_ack`` fell.

``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` must not change
between step 1 and step 2. A transfer takes about 8 ``reg_clk`` cycles from
the rise of ``reg_req`` to the fall of ``reg_ack`` with the 1.06 GHz ring
clock.

Register map
------------

Every register is 32 bits wide and lies in the ring clock domain. Unlisted
addresses read as 0 and ignore writes, and are acknowledged like any other.
Bits not listed read as 0. Every register is set to its reset value by
``rst_n``.

=======  ================  ======  =======  =====================================
Address  Name              Access  Reset    Description
=======  ================  ======  =======  =====================================
0x000    CTRL              RW      0        Bit 0 TOKEN_DROP: write 1 to remove the
                                            token once at its next pass of link 7
                                            to 0. Reads 1 until done, and a
                                            write of 0 cancels it. Bit 8
                                            IRQ_ENABLE
0x004    STARVE_FLAGS      RW1C    0        Bit k is set when stop k has waited
                                            STARVE_THRESHOLD cycles in a row
                                            (see below). Write 1 to clear
0x008    STARVE_THRESHOLD  RW      0x400    Bits 15:0, wait cycles in a row that
                                            count as starvation. 0 acts as 1
0x00C    REGEN_COUNT       RO      0        Tokens issued by the ring master to
                                            replace a lost one. The first token
                                            after reset is not counted
0x010    PARITY_INJECT     WO      0        Bit k: stop k inverts par[0] of the
                                            next flit that it accepts. A second
                                            request before that flit is
                                            accepted adds nothing. The request
                                            reaches the stop in the cycle of
                                            the write, so the register reads
                                            as 0
0x100    COUNTERS          RO      0        Per-stop counters, see below
=======  ================  ======  =======  =====================================

A stop waits in a cycle in which it has a flit in its skid buffer or a
queue, chosen by its arbiter, and finds no slot that it may use. A transfer
on ``agentN_in`` does not wait in its own cycle. A flit for a paced
destination (see Ejection back-pressure) may use no slot in an odd cycle
but the slot reserved for its stop, and a flit for a held destination only
the slot reserved for its stop, so they wait then. A stop whose flits are all for
destinations whose current hold has already had a flit from it has no
flit chosen and does not wait.

The counters of stop k lie at 0x100 + 0x20 k. Each is 32 bits wide and wraps
around.

======  =============  ========================================================
Offset  Name           Counts
======  =============  ========================================================
0x00    INJECTED       Flits that stop k inserted into the ring
0x04    EJECTED        Flits that stop k moved into its ejection buffer
0x08    BOUNCED        Passes of a flit for stop k that stayed on the ring
0x0C    PARITY_ERRORS  Flits ejected at stop k with a parity mismatch
0x10    STARVE_EVENTS  Times that stop k's wait reached STARVE_THRESHOLD
======  =============  ========================================================

Offsets 0x14 to 0x1C of each stop read as 0.

Resets
------

========== ========= ==============  ===========================================
Port       Clock     Minimum length  Effect of this reset alone
========== ========= ==============  ===========================================
rst_n      clk       32 clk cycles   Discards every flit, clears the registers
                                     and counters, and restarts the token. The
                                     register port stays usable, see below
reg_rst_n  reg_clk   8 reg_clk       Returns the register port to idle. The ring
                     cycles          keeps running
========== ========= ==============  ===========================================

Both are active low and may be asserted and released at any time. Their
effect is synchronous to their own clocks after synchronization inside the
top.

Where requests meet
-------------------

Two agents to one destination
    Each agent's flits arrive in order. Between agents the order is free.

Ejection back-pressure
    A flit that finds the ejection buffer full, or that would overtake an
    older flit from its source, stays on the ring and returns one lap (16
    cycles) later. No flit is lost or duplicated and each agent's order is
    kept. While stop k has such flits on the ring, every stop holds back new
    flits for stop k, so the bounced flits drain as soon as agent k accepts
    data. Each stop may still send one flit for stop k into each such hold,
    so that a stop is served even when stop k is held again and again: a
    flit already chosen when the hold arrives, in a cycle of either parity
    unless stop k is still paced from an earlier hold, or else one that
    waits for the stop's reserved slot. Stop k is paced while it is held and
    for 255 cycles after: a flit for it is then sent only in even cycles,
    counted from the end of the ring reset, or in a slot reserved for the
    sending stop. When agent k is slow as the hold ends, the pacing after
    it lasts 2,033 to 2,040 cycles instead of 255. Agent k is slow while a
    count of its refusals is 8 or more: each run of cycles in which it
    refuses a flit (``agentN_out_valid`` 1 and ``agentN_out_ready`` 0) adds
    three when it starts, up to 11, and each flit that it takes takes one
    away, down to 0.

    An agent that accepts in every second cycle is served at the rate
    offered to it while that rate is below half a flit per cycle. The
    testbench holds the ring to this over 4,000 cycles of random traffic in
    each of these cases, and to the same measure for an agent ready at
    random in the last:

    ==========================  ============================  ==============
    Agent k accepts             Offered by                    Flit per cycle
    ==========================  ============================  ==============
    every second cycle          stop k-1 alone                0.2 and 0.4
    every second cycle          stop k+1 alone                0.2
    every second cycle          the seven other stops         0.3 and 0.4
    70% of cycles at random     the seven other stops         0.3
    ==========================  ============================  ==============

    At the end no sender's agent holds more than 8 flits that it has not
    handed over, and BOUNCED of stop k is below one tenth of the flits
    delivered to agent k. An agent that accepts every second cycle, in
    either phase, while each of the seven other stops offers a flit with
    probability 0.5 in any cycle in which it holds fewer than 3, 60% of them
    for stop k, is served at least 0.45 flit per cycle over 3,000 cycles
    after 500. Stop s, whose flits are all for stop k = s+3, behind stop
    s-1, which sends to stop s+1 at one flit per cycle, while the five other
    stops load stop k in the same way and agent k accepts every second
    cycle, is served at least once in every 2,000 cycles.

    An agent ready at random on more than half of the cycles is not served
    at every rate below its own and below half a flit per cycle. A bounce
    of a flit from the only sender leaves the agent the two buffered flits
    for a lap, which limits one sender to about 0.38 flit per cycle to an
    agent ready on 60% of the cycles and about 0.455 on 70% (specification,
    Ejection and order). The testbench's ``served_random`` run applies the
    measure above to 32 draws of each of these cases, and the ring misses
    it in some or all draws of every one:

    ==========================  ============================  ==============
    Agent k ready at random     Offered by                    Flit per cycle
    ==========================  ============================  ==============
    60% of cycles               stop k+1 alone                0.3 and 0.4
    60% of cycles               stop k-1 alone                0.45
    60% of cycles               the seven other stops         0.45
    70% of cycles               stop k+1 alone                0.45
    70% of cycles               stop k-1 alone                0.45
    80% and 90% of cycles       stop k+1 alone                0.45
    ==========================  ============================  ==============

A register access during a ring reset
    An access that the ring side performed before ``rst_n`` took effect
    completes with its data. An access not yet performed waits and is
    performed in the first cycle after the ring reset ends, on the reset
    values. Either way it is acknowledged exactly once, and ``reg_ack`` never
    rises while the ring is in reset for an access that has not been
    performed. Which of the two applies depends on the cycle in which the
    reset arrives, and the testbench accepts either.

A register access during a register-port reset
    The transfer is abandoned. If the ring side has already performed it, its
    effect stays. ``reg_ack`` is 0 during the reset, and the port accepts a new
    request once its handshake with the ring side has returned to idle.

Counters read while counting
    A read returns a value between the count at the rise of ``reg_req`` and
    the count at the rise of ``reg_ack``.

Clearing a starvation flag as it is set again
    Setting wins, so the flag stays 1.

PARITY_INJECT while flits are being accepted
    The request applies to the first flit that stop k accepts after the
    request has reached it. Whether a flit accepted in the cycle of the write
    is the one that carries the error is free.

TOKEN_DROP while the token is held in a stop
    The token is removed at its next pass of link 7 to 0, after the stop has
    put it back on the ring.
