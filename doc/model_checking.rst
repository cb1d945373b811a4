Model checking of the buffers and the merge
===========================================

The outbound path of each port is a protocol in its own right: the port half
of the elastic buffer and its link on ``clk_log`` exchange Gray pointers and
ready flags, and the merge reads the buffers under registered requests. Two
Murphi models check it before the RTL is written. ``model/murphi/buffers.m``
holds the messages between the halves, with resets. ``model/murphi/merge.m``
holds the merge pipeline cycle by cycle. ``model/murphi/queues.m`` holds the
replay queues striped over the banks, cycle by cycle. All three are checked
with rumur (Debian package ``rumur``), and what they found is written into
the interface description.

Running the models
------------------

Run ``make model`` from the top of the checkout. It installs nothing and stops
at once if ``rumur`` is missing. It does not run in CI.

For each model the target generates the checker with one thread, compiles it
with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. It then copies each
model into ``build/murphi/`` with the constant ``BROKEN_RULE`` set to one of
the broken rules listed below, and each copy must fail on the property named
for it. The target fails on any error, deadlock, violated liveness property
or time-out of a model as written, and on any broken copy that passes. Each
run leaves its log, with the counterexample, in ``build/murphi/NAME.log``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``buffers.m``
     - 643,578
     - 6,007,107
     - 46 s
     - no error
   * - ``merge.m``
     - 71,658
     - 1,970,595
     - 96 s
     - no error
   * - ``queues.m``
     - 212,656
     - 949,316
     - 35 s
     - no error

The whole target, with the twenty broken copies, takes about 7 min 20 s on
one core with rumur 2025.02.02 as Debian packages it. The liveness property
takes about half of the time in ``buffers.m``, two thirds in ``merge.m`` and
three fifths in ``queues.m``.

Buffer and handshake model
--------------------------

``buffers.m`` contains two ports, each with its outbound buffer, both halves
of the reset handshake, the Gray pointer buses and their synchronizers, the
link's read register, and the log as a checker. The ports are a scalarset,
so rumur folds the two into one by symmetry. The log reset reaches both
links, so the second port shares every log reset with the first.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Ports
     - 2
   * - Buffer entries
     - 2, with 2-bit pointers (one address bit and the wrap bit)
   * - Words
     - a sequence number modulo 8, renumbered after every step so that the
       next word the log expects is 0
   * - Resets
     - ``rst_port_n`` of each port and ``rst_log_n``, asserted and released
       at any time, alone or together
   * - Handshake
     - ``lg_port_ready`` and ``lg_log_ready``, each seen through a
       synchronizer, as in the interface's reset handshake

Every rule is one action of one half, and rules interleave freely, so a
synchronizer's delay is any number of steps. Its two flops are one sampling
step. A pointer change of one bit needs nothing more, because a sample taken
during it returns the old or the new value. A jump of several bits (a pointer
clear) stays on the bus until a settle step, and a sample during it takes each
changing bit old or new, so it can be torn. A bit seen new stays new for later
samples. The 16-cycle hold of a low ready is taken as the state it must reach:
the other half sees the low, its pointer is zero, and the jump has settled.

The model checks the following.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No torn pointer used
     - a half that is running never holds a torn sample
   * - Read pointer never passes write pointer
     - the occupancy each running half computes never exceeds 2
   * - No word invented
     - the merge never reads an entry that was never written
   * - No word duplicated or revived
     - a word read once, or dropped in a clear, is marked stale and must
       never reach the log
   * - Order, and losses only to a reset
     - each word reaching the log is the next one expected; at the first
       pointer clear of a reset every older word must be in the log or the
       read register, and only the words in storage are dropped
   * - No deadlock
     - once resets stop (a rule ``resets end`` forbids further ones), every
       port can again get a word into its read register, which always reaches
       the log; rumur's deadlock check is also on

It leaves out the inbound buffer (the same handshake with the roles turned),
the throttle, the queues and packer, the merge's arbitration (the next model),
more than one word a cycle, and the clock ratios behind the hold.

Rules the model led to
~~~~~~~~~~~~~~~~~~~~~~

The first runs of the model as first written failed. Each failure changed a
rule of the handshake, and the interface page must state each of them.

1. A raised ready is first seen high by the other half before the half runs.
   Without this, a port half ran and wrote words while the link had not yet
   seen its ready. A port reset then lowered the ready, the link never saw a
   fall, and neither half could clear (deadlock). In RTL the half runs once
   its ready has been high for the 16-cycle hold and it sees the other high.
2. A half lowers its ready when it sees the other half's ready fall, whether
   or not it was running. Lowering it only while running left the link ready
   but idle after the port's ready fell in the same situation.
3. A half whose pointer is already zero needs no clear and raises ready after
   its hold. A short ready pulse that the other half never saw otherwise left
   both halves waiting for a low that never came.
4. A half raises ready only when the other half has seen its low, has a zero
   pointer and that pointer's jump has settled on the bus. Without the last
   condition, the link raised ready while the port's jump from 2 to 0 (Gray
   11 to 00) was still in flight and sampled a torn value.
5. The synchronizer of the other half's ready is not reset by its own domain.
   The pointer registers are reset only by the handshake's clear, not by the
   domain reset.
6. A word already granted when the link stops running is still written to the
   log. The read register drains in fewer cycles than the hold.
7. A half can start running on a stale high view of the other's ready, just
   after the other has lowered it. It then sees the fall and takes a second
   round of the handshake, and words it wrote in between are dropped by that
   round's clear. They count as lost to the reset, in ``sts_lost``.

Note that the hold must now cover the other half's synchronizer, its clear and
the 700 ps of bus settling. With a 250 MHz port clock the port half can take
four of its cycles (16 ns) to see the log half's low and clear, against
17.8 ns for 16 cycles of ``clk_log``, so the margin is about 1 ns. The
specification should derive the hold from this sum rather than from the
synchronizer alone.

Merge pipeline model
--------------------

``merge.m`` contains three ports, the smallest number at which requests
collide for the merge's two grants. Each port has a 2-entry buffer with 2-bit
pointers. A word is tagged with the write pointer it was written at, and all
pointers of a port are renumbered each cycle so that the next word the log
expects is at 0. Each rule is one ``clk_log`` cycle. It runs the stages below
in order, each from the registers of the cycle before.

.. list-table::
   :header-rows: 1

   * - Stage
     - What the model does
   * - Bank write
     - checks that each word is the next of its port
   * - Merge mux
     - moves the read register of the port in each slot into the bank write
       register
   * - Partition read register
     - loads the entry at the address registered with the grant, and marks
       the entry empty
   * - Grant and pointer update
     - grants up to two requesting ports round-robin from the turn pointer,
       registers each read address, advances each granted read pointer
   * - Request registers
     - ``one`` and ``two`` from the synchronized write pointer and the read
       pointer before this cycle's grant; a port granted in the last cycle
       requests with ``two``
   * - Write side
     - writes up to two words a cycle (a port clock a little faster than
       ``clk_log``), checking fullness against the read pointer of the
       cycle before
   * - Synchronizer
     - presents the write pointer of the cycle before

It has no stall and no bypass, because the plan states none on this path.
The synchronizer delay is fixed, since a longer or varying delay only moves
the cycle in which words appear, which the free choice of writes covers.

It checks that the read pointer never passes the write pointer (R6), that no
empty entry is read, that each port's words reach the log in order and none
is lost, that a port whose request the merge sees waits at most one cycle
(``WAIT_BOUND`` 1; a bound of 0 fails), and that every word reaches the log
once writes stop. rumur's deadlock check is off in this model, because the
drained idle state after writes stop is a legal fixed point; the liveness
property covers deadlock instead.

It leaves out resets and the Gray crossing (the first model), the inbound
buffer, bank conflicts, which delay only the drain read, and the log filling
up. The plan states no stall of the merge when the drain falls behind, so the
model's log takes every word. The specification must say what the merge does
when the log is full.

Broken rules
------------

Each broken copy fails as shown. Each counterexample is a case that the
testbench must cover.

.. list-table::
   :header-rows: 1

   * - Model, ``BROKEN_RULE``
     - Rule broken
     - Property that fails
     - Counterexample (testbench case)
   * - buffers 1
     - synchronizers not held in reset while a half is not running
     - read pointer never passes write pointer
     - The port writes one word and the link samples it. A log reset
       follows, the port clears its pointer, and the link runs again with
       the old sample of 1, grants, then samples 0.
   * - buffers 2
     - a half clears its pointer without seeing the other's ready low
     - no torn pointer used
     - The port writes two words, ``rst_port_n`` is asserted, and the port
       clears its pointer from 2 to 0 while the link still runs.
   * - buffers 3
     - ready raised before the other half's clear has settled
     - no torn pointer used
     - After two words and a log reset, the link raises ready while the
       port's jump to 0 is still on the bus.
   * - buffers 4
     - the ready synchronizer reset by its own domain
     - no torn pointer used
     - ``rst_port_n`` makes the port see the log ready low at once, so it
       clears its pointer while the link still runs.
   * - buffers 5
     - each half clears its pointer only in its own reset (R5 as first
       planned)
     - deadlock
     - Each port writes one word, then a log reset alone leaves the port
       pointers at 1, and no half can raise ready.
   * - buffers 6
     - the read register emptied when the link stops running
     - word lost or out of order
     - ``rst_port_n`` is asserted just after a word is written. The link
       grants the word before it sees the port's ready fall, and then drops
       it from the read register.
   * - buffers 7
     - a half runs without its ready having been seen high
     - deadlock
     - ``rst_port_n`` asserted while the port runs and the link has not yet
       seen its ready.
   * - merge 1
     - no request net of the grant in flight
     - read pointer never passes write pointer
     - One word from port 2 and no other traffic. It is granted in cycle 4,
       granted again in cycle 5 on the old request, and the read pointer
       reaches 2 against a write pointer of 1 (R6).
   * - merge 2
     - read address registered after the pointer update
     - word read from an empty entry
     - The same single word. The read register loads entry 1, which is
       empty (R8).
   * - merge 3
     - fixed priority instead of round-robin
     - requesting port not granted within the bound
     - All three ports request. The fixed order grants ports 0 and 1 in
       two cycles running, and port 2 waits two cycles.
   * - merge 4
     - a port granted only on its ``two`` request
     - every word reaches the log after writes end
     - The last word of a port is never granted once its writes stop.

The traces behind rules 1 to 4 and 7 of the buffer model are testbench cases
too:

- a port reset while the port runs and the link has not yet seen the port's
  ready high (rules 1 and 2);
- a log reset within three port cycles of the log half's ready rising, before
  the port has seen it (rule 3);
- the shortest hold, ending while the other half's pointer clear is still
  settling (rule 4);
- a port reset short enough that the port raises ready again before it has
  seen the log half's ready fall (rule 7).

The checks for an invented word and for a word logged twice never fail in
these copies, because the torn-pointer and pointer-order checks catch each
broken rule earlier. The merge's double read (merge 1) is the case in which a
word would be logged twice.

Replay queue model
------------------

``queues.m`` contains two ports, two banks and two slots a queue, one
``clk_log`` cycle a rule, with the log's decisions as the RTL takes them.
Slot s of port p is in bank (s + p) mod 2, which is what the RTL's bank
order (top, Replay) gives for two banks. The order itself, and how links
that meet in a bank part, are not modelled. The distributor's writes are
registered first, both words of one port in one cycle. A word whose bank
is taken by the other word of its beat or by the deferred write is still
acknowledged, and it is written one cycle later from the deferred slot
register, whose write goes first at its bank. Only a second word of
another port whose bank equals both the first word's and the deferred
write's is held. The links share the banks that these writes leave free,
with a rotating priority in each bank. The model also has the pass of an
empty queue, room and empty flags registered from the new pointers, and
the bank read one cycle after the acknowledge. The link requests are free
inputs.

A beat word can also go to one of the other ports. Such an outside word
names the bank of its tail, its queue always has room, and its link never
asks. A chain of deferrals needs three ports and a held second word needs
four, so the other ports are modelled this way rather than in full. Every
deferral case is reached: a deferred first word, a second word deferred
behind either write, a held second word whose ports are both modelled,
and a link that asks for its deferred slot in the cycle of the deferred
write.

Each word is checked where it leaves the queue, a bank read in the cycle
it runs and a passed word at its acknowledge. Both paths take three cycles
from there to the inbound buffer, so the link receives the words in this
order.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No word read before its write
     - a bank read never finds its slot empty, and a slot whose word has
       been acknowledged but is still deferred counts as empty
   * - One operation a bank a cycle
     - the deferred write, the distributor's writes and the link reads
       never name one bank in one cycle, and at most one word is deferred
   * - Each word written once, into its own slot
     - every write lands in an empty slot and carries the word that was
       acknowledged for that slot, which is the slot after its port's
       previous word
   * - Order and data
     - each link receives its port's words in the order the distributor
       took them, none lost
   * - One word a link a cycle
     - a link is never given a bank read and a passed word, or two passed
       words, in one cycle
   * - Occupancy
     - a queue never holds more than its slots
   * - Words held at most one cycle
     - a distributor word whose queue has room is acknowledged after at
       most one cycle of waiting
   * - Every word delivered
     - once beats stop, every word reaches its link (liveness), which covers
       deadlock

It leaves out the inbound buffer's counting of words in flight and the
link's hold registers, so a link can ask in any cycle. It cannot check the
18-cycle bound on a link's wait, because with two banks the distributor
alone can take one bank every cycle.

.. list-table::
   :header-rows: 1

   * - Rule
     - Broken as
     - Fails on
   * - queues 1
     - a word passed to the link while its queue holds words
     - two words for one link in a cycle
   * - queues 2
     - both words of one port written to the same slot
     - word not written exactly once into its own slot
   * - queues 3
     - room taken from the count before the update
     - queue holds more than its slots
   * - queues 4
     - no bank check for the second word of another port
     - two operations on one bank
   * - queues 5
     - the second word held whenever both words name one bank
     - distributor word held back more than one cycle
   * - queues 6
     - the links given the deferred write's bank
     - two operations on one bank
   * - queues 7
     - the links served first at the deferred write's bank, which then
       waits in its register
     - word read before its write
   * - queues 8
     - the deferred slot register always loaded from the first word's
       register
     - word not written exactly once into its own slot
   * - queues 9
     - a second word on the deferred write's bank held instead of deferred
     - distributor word held back more than one cycle
