Antlia-WSCHED interface
=======================

Antlia-WSCHED (`wsched`) is the warp issue and reconvergence slice of a shader
core. It holds 32 warps of 32 lanes, picks one warp instruction a cycle, issues
it at the lowest active PC of the warp's lanes, and hosts the core's droop and
temperature sensor. This page gives what you see at the ports and registers,
cycle by cycle where the order is fixed, so that you can verify the block from
it. The plan (``doc/plan.rst``) gives the pipeline, floorplan and clocking.

Conventions
-----------

Edges are rising edges of ``clk`` unless ``ring_clk`` is named. An input is
*sampled at edge n* when its value before edge n is registered there. Cycle n
is the time between edge n and edge n+1. Every input is registered at the
block edge, so logic acts on it in the cycle after the edge that sampled it.
Every output comes from a register that is loaded at an edge and is seen for
the whole following cycle. A one-bit valid is a single-cycle pulse per
transfer unless a ready is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns (850 MHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 5.0 ns (200 MHz), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan modes, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``dec_valid``
     - in
     - 1
     - clk
     - a fetch response is present
   * - ``dec_warp``
     - in
     - 5
     - clk
     - warp of the response
   * - ``dec_op``
     - in
     - 128
     - clk
     - the decoded op, field map below
   * - ``dec_ready``
     - out
     - 1
     - clk
     - high whenever the core is out of reset
   * - ``launch_valid``
     - in
     - 1
     - clk
     - a warp launch is offered; held until accepted
   * - ``launch_base``
     - in
     - 48
     - clk
     - code base (byte address of op 0)
   * - ``launch_mask``
     - in
     - 32
     - clk
     - lanes that start
   * - ``launch_ready``
     - out
     - 1
     - clk
     - the slice accepts a launch at the next edge
   * - ``fetch_valid``
     - out
     - 1
     - clk
     - one fetch request
   * - ``fetch_warp``
     - out
     - 5
     - clk
     - warp of the request
   * - ``fetch_addr``
     - out
     - 48
     - clk
     - code base + 16 x PC
   * - ``iss_valid``
     - out
     - 1
     - clk
     - one warp op issued south
   * - ``iss_op``
     - out
     - 128
     - clk
     - the op, as received on ``dec_op``
   * - ``iss_mask``
     - out
     - 32
     - clk
     - lanes that execute it
   * - ``iss_pc``
     - out
     - 32
     - clk
     - its PC (op index from the code base)
   * - ``iss_warp``
     - out
     - 5
     - clk
     - its warp
   * - ``credit_return``
     - in
     - 6
     - clk
     - bit p pulses once for each credit that pipe p returns
   * - ``wb_valid``
     - in
     - 2
     - clk
     - writeback release on port 0 and port 1
   * - ``wb_warp0``, ``wb_warp1``
     - in
     - 5
     - clk
     - warp of each release
   * - ``wb_reg0``, ``wb_reg1``
     - in
     - 8
     - clk
     - destination register of each release
   * - ``br_valid``
     - in
     - 1
     - clk
     - one branch resolution
   * - ``br_warp``
     - in
     - 5
     - clk
     - its warp
   * - ``br_taken``
     - in
     - 32
     - clk
     - lanes of the branch that take it
   * - ``br_target``
     - in
     - 32
     - clk
     - PC of the target
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - register ring input
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - register ring output

The port budgets, counted from the mean clock arrival at the registers, are
530 ps for ``dec_`` and ``fetch_``, 470 ps for ``launch_``, 590 ps for
``iss_``, ``credit_`` and ``br_``, 640 ps for ``wb_`` and 2.5 ns for ``ring_``.
The ``fetch_`` budget is the ``dec_`` one, because the same front end
neighbour takes it.

Op field map
------------

The slice reads these fields of ``dec_op``. All other bits pass through to
``iss_op`` unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - values
   * - [2:0]
     - class
     - 0 plain, 1 branch, 2 barrier setup, 3 barrier arrive, 4 exit;
       5 to 7 are reserved and act as plain
   * - [5:3]
     - pipe
     - 0 to 5; 6 and 7 are reserved and act as pipe 5
   * - [6]
     - dst valid
     - the op writes ``dst``
   * - [14:7]
     - dst
     - destination register
   * - [15], [24], [33]
     - src valid
     - source 0, 1 and 2 are read
   * - [23:16], [32:25], [41:34]
     - src
     - source registers 0, 1 and 2
   * - [45:42]
     - barrier
     - barrier index for setup and arrive

Plain ops and branches issue south to their pipe, need a pipe credit and, if
``dst valid``, a scoreboard entry. Barrier setup, barrier arrive and exit are
executed in the slice. They never appear on ``iss_``, take no credit and no
entry, and their register fields are ignored.

Warps and lanes
---------------

Each warp slot holds 32 lanes. A lane is *active* from its launch until it
executes an exit, and *waiting* while it waits at a barrier. A lane is
*runnable* when it is active and not waiting. Each lane has its own 32-bit PC.
The warp's *lowest PC* is the smallest PC of its runnable lanes, and an op
issues on exactly the runnable lanes at the lowest PC (``iss_mask``), with
``iss_pc`` equal to that PC. Lanes on different paths therefore reconverge as
soon as their PCs meet.

After a plain op, a barrier setup or a barrier arrive, each issued lane's PC
becomes ``iss_pc + 1``. A branch leaves its lanes' PCs alone until it
resolves. An exit clears its lanes' active bits.

Launch
------

``launch_ready`` is high when the slice holds no accepted launch, a warp slot
is free and the core is out of reset. It never depends on ``launch_valid``
within a cycle. A launch is accepted at an edge a where both are high.
``launch_ready`` is low in cycle a, so the front end can hold
``launch_valid`` high and never has a second launch taken by mistake; this is
the one input that reaches a register through a gate, the AND of
``launch_valid`` with ``launch_ready``. In cycle a the slice takes the lowest
numbered free slot, which becomes live and the youngest warp in age order at
edge a+1, and writes the code base into warp context A. The launch is held
from edge a+1 until its launch pass starts in S0, which is in cycle a+1 at the
earliest (see Passes). ``launch_ready`` rises again in the cycle after the
pass starts, if a slot is still free. At the launch pass's commit the launched
lanes become active with PC 0, every other lane of the slot is inactive, no
lane waits, no barrier is set up, and fetch starts at PC 0. A launch offered
while no slot is free simply waits, and nothing is recorded.

A slot is free when every lane has exited, every scoreboard entry of the warp
is released, no branch is pending, no fetch request is outstanding, no op,
pass or barrier operation of the warp is in progress, and no launch is held
for it. The slot is freed at the edge after that condition first holds.

Fetch and the instruction buffer
--------------------------------

Each warp owns two instruction-buffer slots and a fetch PC. A slot is
*empty*, *requested* (a request is outstanding), *stale* (a request is
outstanding but a flush discarded it) or *full*. Requests of one warp alternate
between its two slots, and the front end answers them in order, so every
response goes to the warp's oldest outstanding slot.

Fetch for a warp starts at its launch pass's commit and stops at the commit
of the exit that leaves it no active lane. The slice requests an op for a warp
when fetch is started for it and its next slot in request order is empty. Among such warps a
round-robin arbiter picks one a cycle, starting from the warp after the last
one picked. The request appears on ``fetch_`` two edges after the cycle of the
arbitration, with ``fetch_addr`` equal to the code base plus 16 times the
fetch PC. The fetch PC then counts up by one. Each warp therefore has at most
two requests outstanding, and the front end must hold 64.

A response on ``dec_`` is always accepted. It fills the warp's oldest
outstanding slot. A response for a stale slot is dropped, and the slot becomes
empty. A response for a warp with no outstanding request is dropped and sets
error bit 3.

The *head* is the oldest full slot that has not been picked. The head's
register fields are checked against the warp's scoreboard in the first cycle
in which it is the head and full (``head check``), and the warp can be picked
from the next cycle. A slot is freed when its op commits, so a cancelled op
stays the head.

A *flush* happens at the commit of a launch pass, a resolution pass or a
search pass. Full slots become empty, requested slots become stale, and the
fetch PC becomes the PC that the pass found (0 for a launch). A request that
was arbitrated in the cycle that ends at the commit edge goes out, but its
slot is marked stale. No flush happens after a plain op or a barrier setup,
because the next op is at the old lowest PC plus one.

Scoreboard
----------

Each warp has ``SB_ENTRIES`` destination entries (4 in this build). When an op
that writes a register is picked, the lowest free entry is reserved for its
``dst``. The head check compares the head's valid sources and its destination
with the warp's valid entries and keeps a *dependence mask* of the entries
that match. The head can be picked only when this mask is zero and, if it
writes, an entry is free. A second write to a register with an entry therefore
waits for that entry, so at most one entry of a warp holds a register.

A release on ``wb_`` is applied in the cycle after it is sampled. It clears
the warp's entry for that register and the entry's bit in the dependence mask.
In the cycle of a head check, the new mask leaves out entries released in that
cycle. Two releases of one register in one cycle clear one entry. A release
that matches no valid entry is ignored and sets error bit 0.

Select
------

Each cycle S0 starts at most one pass or op pick, in this order:

1. a resolution pass, for a resolution sampled at the previous edge;
2. a launch pass, for a held launch;
3. a search pass, for the lowest numbered warp that requested one and has
   nothing in flight;
4. an op pick, unless the alarm is set or the throttle holds picks.

A warp is *eligible* for an op pick when it is live, has nothing in flight,
has no pending branch, no barrier operation and no search pass requested,
has at least one runnable lane, has a checked head with a zero dependence
mask, and also a free entry if the head writes, a credit for its pipe if it
issues south, and a free barrier bank for its half of the warps if it is a
barrier setup, arrive or exit.

*Greedy-then-oldest*: one warp, the greedy warp, holds priority.

- If the greedy warp is eligible, it is picked.
- Otherwise, if the greedy warp has an op or pass in flight, the oldest
  eligible warp is picked and the greedy warp keeps its priority.
- Otherwise the oldest eligible warp is picked and becomes the greedy warp.
  If no warp is eligible, no warp is greedy.

The greedy warp changes only in cycles in which an op pick is allowed, that
is, cycles in which no pass takes S0 and neither the alarm nor the throttle
holds picks. Age is launch order. A picked warp is in flight from the pick
until its commit, six edges later, so it can be picked again seven cycles
after a pick.

Issue and commit
----------------

An op picked in cycle t is registered at edge t+1 and loads the issue register
at edge t+7, six edges later, unless it is cancelled. Its commit at edge t+7
is when its effects appear: ``iss_`` shows it in cycle t+7 if it issues south,
its lanes' PCs are written, its instruction-buffer slot is freed, a branch
becomes pending, and barrier setup, arrive and exit go to the barrier unit.
The sustained rate is one op a cycle while seven or more warps are eligible.

While ``iss_valid`` is low, ``iss_op``, ``iss_mask``, ``iss_pc`` and
``iss_warp`` hold the last issued op, and while ``fetch_valid`` is low,
``fetch_warp`` and ``fetch_addr`` hold the last request. After reset they are
0.

Credits
-------

Each pipe has 8 credits at reset. A pick of an op that issues south takes one
credit of its pipe. A pulse on ``credit_return[p]`` returns one credit in the
cycle after it is sampled. A cancelled op returns its credit at the cancel
edge. A return that would raise a count above 8 is ignored and sets error
bit 2.

Branches
--------

A branch issues south like a plain op. At its commit its PC and lane mask are
written into warp context B, and the warp has a pending branch until the
resolution pass commits. No op of the warp is picked meanwhile.

A resolution sampled on ``br_`` at edge r starts a resolution pass in cycle r.
The pass reads the pending branch, sets each lane of the branch that is in
``br_taken`` to ``br_target`` and each other lane of the branch to the branch
PC plus one, finds the lowest PC of the runnable lanes, writes the new PCs and
flushes the buffer at its commit, edge r+7. Bits of ``br_taken`` outside the
branch's lanes are ignored. A resolution for a warp with no pending branch is
ignored and sets error bit 1, and so is a second resolution that arrives while
the warp's resolution pass is in flight. The branch unit sends at most one
resolution a cycle, so a resolution never waits.

Barriers
--------

Each warp has 16 convergence barriers, each a participation mask and an
arrival mask, held in the barrier macro of its half of the warps (warps 0 to
15, and 16 to 31). Each half has its own barrier bank.

- *Setup* of barrier b sets its participation mask to the issued lanes and
  clears its arrival mask.
- *Arrive* at barrier b adds the issued lanes to its arrival mask, and they
  wait.
- Barrier b *releases* when every participating lane that is still active
  has arrived. Its waiting lanes become runnable and both masks clear. An
  arrive at a barrier that was never set up releases at once.
- A setup of a barrier that has waiting lanes is a program error. The
  barrier starts afresh, and the lanes that waited there stay waiting.
- *Exit* clears the issued lanes' active bits, then re-checks, in ascending
  order, each barrier of the warp with waiting lanes, and releases those that
  now match.

When a barrier op is picked, its bank is reserved, and no other barrier op of
that half is picked until the bank is free again. The warp also takes no op
pick until the operation ends. The bank works after the commit edge E:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - op
     - bank cycles and end
   * - setup
     - a write in cycle E; ends at edge E+1
   * - arrive
     - a read in cycle E and a write in cycle E+1; ends at edge E+2
   * - exit
     - a read and a write for each barrier with waiting lanes; ends at the
       edge after the last write, or at edge E+1 when none waits

At the end the bank is freed, the warp's op picks resume, and, after an arrive
or an exit, the warp requests a search pass if it has a runnable lane. A
cancelled barrier op frees its bank at the cancel edge. Because a barrier
operation only starts when the warp has nothing in flight and no branch
pending, and the warp takes no pick until the search pass has committed, the
search pass always reads PCs that every earlier op has written.

Passes
------

Passes carry no op, never issue, and are never cancelled. Each takes one S0
slot and commits six edges later.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pass
     - effect at commit
   * - launch
     - writes PC 0 into every lane, sets the active lanes to the launch mask,
       flushes the buffer and starts fetch at PC 0
   * - resolution
     - writes the branch lanes' new PCs, clears the pending branch, flushes
       the buffer and restarts fetch at the lowest PC found
   * - search
     - flushes the buffer and restarts fetch at the lowest PC found

PC write port
-------------

The PC macros are written only at commits, at most once an edge, and always
for one warp at a time. A plain op, a barrier setup and a barrier arrive write
``iss_pc + 1`` into their lanes. A resolution pass writes the branch lanes.
A launch pass writes 0 into all lanes. A branch, an exit and a search pass
write nothing. Lanes outside the written set keep their PCs. A warp has at
most one op or pass in flight, so a read never meets a write to the same warp.

Droop throttle and alarm
------------------------

The sensor's droop code and alarm are registered at the edge after the
sensor's clock edge that launches them. While the registered alarm is high,
no op is picked, and every op that has not committed is cancelled at the next
edge. An alarm launched at edge k therefore lets the last op issue at edge
k+1 and stops issue from edge k+2, two cycles. A cancelled op returns its
credit, entry and barrier bank, and stays the head of its warp, which is
checked again. Passes go on during an alarm.

While the throttle is enabled and the registered droop code is at or above
the threshold, op picks are held to one in N cycles: after an op pick, the
next op pick is allowed N cycles later, with N as it was at that pick. N and
the threshold are register fields.

Register ring
-------------

The ring carries frames of seven bytes on consecutive ``ring_clk`` cycles
with ``frame`` high. ``ring_out_data`` is 0 while ``ring_out_frame`` is low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - content
   * - 0
     - hop count: a request is for the first node that sees it at 0
   * - 1
     - command: bit 0 write, bit 7 response, bits 6:4 status in a response
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first

The node delays every frame by 16 ``ring_clk`` cycles from ``ring_in`` to
``ring_out``. A request with a hop count above 0 leaves with the count less
one. A response passes unchanged. A request with hop count 0 is executed and
leaves, in its own place, as a response: byte 1 has bit 7 set and the status,
bytes 3 to 6 carry the read data, or the write data for a write, and bytes 0
and 2 leave as they arrived.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - the core was in reset; nothing was done
   * - 2
     - no register at that address; nothing was done
   * - 3
     - the core did not answer in time; the access may still complete

While the core is in reset every access is answered with status 1, and while
the core does not answer, with status 3, whatever its address.

A byte sampled from ``ring_in`` at ``ring_clk`` edge c+1 is driven on
``ring_out`` in ring cycle c+16. Byte 1 of a response has bit 7 set, the status
in bits 6:4, bits 3:1 as the request had them (0 by convention) and bit 0 the
write bit. After status 1, 2 or 3, bytes 3 to 6 leave as they arrived. Frames
may follow each other with no idle cycle. A write to a read-only register is
answered with status 0 and changes nothing.

The access crosses to the core clock with a four-phase request and
acknowledge through two-flop synchronizers. The request fields stay fixed from
the request until the acknowledge is back. One access crosses at a time. One
request can wait behind the crossing access, and a later request takes its
place. The waiting request starts to cross when the crossing access
completes. It is answered with status 3 and never executed if it is replaced,
or if it has not started when its own response leaves the node, which only a
stopped core clock can cause. After status 3 the crossing access still
completes when the core answers.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - read
     - 0x57534801
     - block identifier
   * - 0x01
     - ERROR
     - read, write 1 to clear
     - 0
     - bit 0 release matched no entry; bit 1 resolution with no pending
       branch; bit 2 credit return at full count; bit 3 response with no
       request
   * - 0x02
     - THROTTLE
     - read, write
     - 0x00010430
     - [5:0] droop threshold; [11:8] interval N, where 0 acts as 1;
       [16] enable
   * - 0x03
     - SENSOR_CFG
     - read, write
     - 0
     - [11:0] sensor configuration inputs
   * - 0x04
     - SENSOR
     - read
     - 0
     - [5:0] droop code; [6] alarm; [25:16] temperature code
   * - 0x05
     - LIVE
     - read
     - 0
     - bit w is set while warp slot w is live
   * - 0x06
     - CREDITS
     - read
     - 0x888888
     - four bits a pipe, pipe 0 in [3:0]

Reads have no side effects. Unused bits read 0. An interval of 0 reads back
as 0 and acts as 1. The SENSOR register samples the registered sensor outputs
every cycle, so it shows them one cycle after the throttle does. An error in
the cycle of a write that clears the same bit leaves the bit set.
``test_mode`` holds the sensor's configuration inputs at 0.

Resets
------

Each clock domain has a reset synchronizer with asynchronous assertion and a
two-flop release. Inside a domain every register is reset synchronously from
the synchronizer's output. ``dec_ready``, ``launch_ready``, ``iss_valid``,
``fetch_valid`` and ``ring_out_frame`` are gated at the port with the
synchronizer's output, so they fall with the reset pin itself.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears every warp, the pipeline, the scoreboard, the credits (to 8),
       the fetch state, the held launch, the error bits and the core-domain
       registers. The ring runs on, and a ring access meanwhile completes
       with status 1. The handshake outputs stay low until the third edge
       after ``rst_n`` rises, and transfers on ``dec_``, ``credit_return``,
       ``wb_`` and ``br_`` are taken from that edge on.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - clears the ring node and its delay line; ``ring_out_frame`` stays low.
       The core runs on. An access that was crossing may still complete in
       the core, and its response is lost.

The least core reset, 16 ``clk`` cycles (18.8 ns at 1,176 ps and 16.8 ns at
1,052 ps), lasts longer than three ``ring_clk`` periods (15 ns), so the ring
has seen the reset, and any request that it raised before has reached the
core, before the core leaves reset.

After a ring reset the node takes frames whose first byte follows an idle
cycle, from the third ``ring_clk`` edge after ``ring_rst_n`` rises; the rest of
a frame cut by the reset is dropped. ``ring_out_data`` clears at the first
``ring_clk`` edge of the reset, one cycle after ``ring_out_frame`` falls. The
ring sees the core reset through a two-flop synchronizer, so a request whose
last byte arrives up to two ``ring_clk`` edges after a core reset ends can
still be answered with status 1. An access is never executed after a core
reset that began while it was crossing. A request whose last byte arrives in
the first two ``ring_clk`` edges of a core reset, before the ring sees it, is
answered with status 1 or 3 and never executed. An access that was crossing
when a core reset began is answered with status 0 if it completed before the
reset, and otherwise with status 1 or 3.

No port accepts a transfer while the logic behind it is in reset. The front
end, the operand collectors and the branch unit share ``rst_n``, so a core
reset also clears their fetches, credits, releases and resolutions in flight.

Timing details
--------------

- A release or credit return sampled at edge n changes the scoreboard or the
  count at edge n+1, so an op pick in cycle n still sees the old state. The
  head check of cycle n is the exception named above.
- An ignored resolution starts no pass and takes no S0 slot.
- After reset the fetch arbiter starts its search at warp 0.
- The throttle allows the next op pick N cycles after the last op pick,
  whatever its state at that pick. A pick that the alarm later cancels still
  counts; passes and cycles with the alarm set are not op picks.
- An exit with k barriers that have waiting lanes ends at edge E+2k.
- The slot-free condition is judged on the state of cycle n, and the slot is
  free from edge n+1. A launch with no lanes starts no fetch, and its slot
  frees at the edge after its launch pass commits.
- The select-to-issue latency is counted from the edge that registers the pick
  to the edge that loads the issue register. The alarm-to-stop latency is
  counted from the edge at which the sensor launches the alarm to the first
  edge after the last op that issued while the alarm was up.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - PC write port
     - op commits, resolution passes and launch passes commit at most one a
       cycle, from the single S6 stage, so they never meet
   * - release in the cycle of a head check
     - the released entry is left out of the new dependence mask
   * - two releases of one register in one cycle
     - one entry clears; no error
   * - cancel of an op whose entry the next head was checked against
     - the entry is freed, the next head's bit clears, and the cancelled op
       becomes the head again and is checked again
   * - resolution with no pending branch
     - ignored; error bit 1
   * - launch with no free slot
     - not accepted; ``launch_ready`` is low
   * - response for a flushed slot
     - dropped; the slot becomes empty and can be requested again
   * - credit return at full count
     - ignored; error bit 2
   * - barrier ops of one half in consecutive cycles
     - the second is not picked until the bank is free
   * - exit with waiting barriers
     - the bank re-checks them in ascending order; the warp waits
   * - alarm during passes
     - the passes complete; only ops are cancelled
   * - ring access during a core reset
     - status 1 at once; nothing is written
   * - launch pass and resolution in one cycle
     - the resolution pass takes S0; the launch pass starts next cycle
   * - credit return in the cycle of a pick or cancel on that pipe
     - judged against the count after the pick and the cancels, so a return
       that meets a pick at full count is taken
   * - fetch arbitration in the cycle of a flush of that warp
     - the request goes out and its slot is stale

Integration rules
-----------------

- The operand collectors must read an op's sources before any later op of the
  same warp slot writes back, also across an exit and a new launch into the
  slot. The scoreboard orders writes after writes and reads after writes, but
  not writes after reads, because credits name only a pipe and releases only
  a destination.
- The front end must hold 64 outstanding fetch requests and answer those of
  one warp in order.
- The branch unit sends at most one resolution a cycle, for a branch that has
  issued.
- ``scan_en`` and ``test_mode`` must be held at 0 in functional operation and
  at 1 for the whole of a scan shift. They are not synchronized inside the
  block.
- Outside scan shift, each ``scan_out`` bit carries the output of the last
  flop of its chain through a buffer. That flop is a functional register, so
  the bit changes with the block's operation. The shader core must never
  sample ``scan_out`` in functional mode, and takes it only in scan shift, on
  the clock of its chain (``clk`` for bits 0 to 7, ``ring_clk`` for bit 8).

950 MHz grade
-------------

The 950 MHz grade is the design of the 850 MHz grade, with both change
requests, laid out anew for a faster core clock. Its ports, registers and
behaviour are the ones on this page. Only the clock period, the port budgets
and the supply analysis change.

``clk`` has a period of 1,052 ps at the slow corner (SS, 0.63 V, 100 C).
``ring_clk`` stays at 5 ns, and scan shift stays at 10 ns on both clocks. One
warp op of 32 lanes a cycle gives 30.4 G lane-ops/s, and the testbench must
measure at least that in ``+test=workload``. Reset lengths and latencies on
this page are given in cycles of their own clock, so they hold unchanged in
the grade.

The port budgets keep their share of the core cycle. They are counted, as in
the 850 MHz grade, from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - clock
     - budget
   * - ``dec_``, ``fetch_``
     - ``clk``
     - 475 ps
   * - ``launch_``
     - ``clk``
     - 421 ps
   * - ``iss_``, ``credit_``
     - ``clk``
     - 528 ps
   * - ``wb_``
     - ``clk``
     - 573 ps
   * - ``br_``
     - ``clk``
     - 528 ps
   * - ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 2.5 ns in each direction

The supply analysis scales the macro power with the core clock and takes the
figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - macro
     - power each
   * - ``fakeregfile_64x64``
     - 2.24 mW
   * - ``fakeram_256x64``
     - 4.48 mW
   * - ``droop_temp_sensor``
     - 1.68 mW
