=====================
Crinoid-NNE interface
=====================

Crinoid-NNE is one equalizer cluster of a four-lane 800G PAM4 receiver. In every
core cycle it takes a word of twelve 6-bit samples and returns four 7-bit soft
decisions, one for each of its four symbols. This manual gives what is seen at the
ports of the cluster (``nne_cluster``) and of its slice partition (``nne_slice``),
and every register, fully enough to verify the design from. The numbers in it are
given once, here, and the reference model follows them bit for bit.

Conventions
===========

All values are two's complement unless called unsigned. ``x >>> n`` is an
arithmetic shift right (rounding toward minus infinity). ``satN(v)`` clamps ``v``
to the range of an N-bit signed number, -2^(N-1) to 2^(N-1)-1. A cycle is a
``core_clk`` cycle unless ``hclk`` is named. An edge is a rising edge. A signal
driven "in cycle n" is stable between edge n and edge n+1 and is sampled at edge
n+1.

The sizing parameter ``HIDDEN1`` (H below) is the width of the first hidden layer,
legal from 3 to 5. It is set once, in the package ``nne_pkg``, so that the slice is
instantiated with no parameter override. The address maps below are laid out for
H = 5, so they do not move with H. The value built is read back in the ``ID``
register.

Cluster ports
=============

Every port is registered at its pin, with no logic between the pin and the first
or last flop, except the AHB-Lite address-phase decode described under
`AHB-Lite slave`_.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``sample_in``
     - in
     - 72
     - core_clk
     - twelve samples, sample i in bits 6i+5 to 6i, sample 0 the oldest
   * - ``sample_valid``
     - in
     - 1
     - core_clk
     - ``sample_in`` holds a valid word
   * - ``soft_out``
     - out
     - 28
     - core_clk
     - soft output of slice k in bits 7k+6 to 7k
   * - ``soft_valid``
     - out
     - 1
     - core_clk
     - ``soft_out`` holds a valid word
   * - ``wchain_in_data``
     - in
     - 24
     - core_clk
     - weight chain message from the previous cluster
   * - ``wchain_in_valid``
     - in
     - 1
     - core_clk
     - message valid
   * - ``wchain_out_data``
     - out
     - 24
     - core_clk
     - weight chain message to the next cluster
   * - ``wchain_out_valid``
     - out
     - 1
     - core_clk
     - message valid
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional use; bypasses the core reset synchronizer and
       the flops of the AHB half's core-reset flag
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs

Scan chains 0 to 15 are the slices' chains (chain 4k+c is chain c of
``u_slice<k>``). Chains 16 to 18 hold the top's ``core_clk`` flops and chain 19 its
``hclk`` flops. Chains are stitched after placement, so the RTL ties ``scan_out``
to 0 in the top. ASAP7 scan flops have only an inverted output, so the data of a
chain arrive inverted at every odd position.

Datapath
========

Slice k equalizes symbol k of the cluster. Its window is samples k to k+8 of the
word, and its soft output is the equalized value of sample k+4. All four slices
run the same weight set and the same tables.

Arithmetic
----------

With ``x[i]`` the nine window samples (6-bit), the slice computes:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - width
   * - first-layer sum
     - ``s1[j] = sum_i w1[j][i]*x[i] + b1[j]``, j = 0 to H-1
     - 16
   * - first table index
     - ``m1[j] = sat6(s1[j] >>> SHIFT1) + 32``
     - 6, unsigned
   * - first activation
     - ``a1[j] = T1[m1[j]]``
     - 6
   * - second-layer sum
     - ``s2[k] = sum_j w2[k][j]*a1[j] + b2[k]``, k = 0 to 3
     - 16
   * - second table index
     - ``m2[k] = sat6(s2[k] >>> SHIFT2) + 32``
     - 6, unsigned
   * - second activation
     - ``a2[k] = T2[m2[k]]``
     - 6
   * - output sum
     - ``s3 = sum_k w3[k]*a2[k] + b3``
     - 16
   * - soft output
     - ``y = sat7(s3 >>> SHIFT3)``
     - 7
   * - decided level
     - ``level`` = number of m in 0 to 5 with ``y >= THRESH[m]``
     - 3, 0 to 6

Weights are 6-bit, biases 12-bit, table entries 6-bit. No sum can overflow
16 bits at any H. The decided level is not a port. It is recorded by capture and
used by the weight update.

Latency and throughput
----------------------

A sample word presented in cycle n appears as four soft outputs in cycle n+12,
with ``soft_valid`` equal to the ``sample_valid`` of cycle n. The latency is 12
cycles in every state, including while a swap passes and while the engine runs,
and a word can be presented in every cycle, so the cluster delivers four symbols
per cycle. Words with ``sample_valid`` low still pass through the pipeline; their
soft outputs are computed but ``soft_valid`` is low.

From the first ``core_clk`` edge after ``core_rst_n`` falls, ``soft_valid``,
``soft_out`` and ``wchain_out_valid`` are 0, and ``sample_valid`` is ignored until
reset ends. The first word taken after a reset is the one given under `Resets`_,
and the pipeline holds its reset value until that word's soft outputs appear.

Weight sets and swap
--------------------

Weights and biases sit in two banks in every slice. The datapath reads the
active bank and every load writes the shadow bank. A swap copies the whole shadow
bank to the active bank, layer by layer, as the swap travels down the pipeline
with the data: every symbol is computed entirely with one weight set. The swap
point is a sample word. The word captured by the sample input register at the
swap edge S and all later words use the new set, and all earlier words use the
old one. All four slices swap on the same word. The tables, shifts and thresholds
have one bank and take effect at once.

The shadow bank must not change from the moment a swap is scheduled until the
last layer has copied, which is 10 cycles after S. This interval is the swap
window; ``STATUS.SWAP_PENDING`` is 1 throughout it.

Parameter index
---------------

One index, 0 to 127, names every weight and bias. The same index is used on the
weight chain, in the shadow window of the AHB map, and in ``u_weights``. Indices
not listed, and entries for j of H or more, are unused: writes to them are
accepted and ignored.

.. list-table::
   :header-rows: 1

   * - index
     - parameter
     - width in the datapath
   * - 9j + i (0x00 to 0x2C)
     - ``w1[j][i]``
     - 6
   * - 0x30 + j
     - ``b1[j]``
     - 12
   * - 0x38 + 5k + j (0x38 to 0x4B)
     - ``w2[k][j]``
     - 6
   * - 0x50 + k
     - ``b2[k]``
     - 12
   * - 0x58 + k
     - ``w3[k]``
     - 6
   * - 0x5C
     - ``b3``
     - 12

A parameter value travels as 14 bits. A 6-bit weight takes bits 5 to 0 and a
12-bit bias bits 11 to 0. The higher bits are ignored by the receiver, and the
leader sends every value sign-extended to 14 bits.

Capture
=======

Each slice writes records of its own symbol into its two capture memories.
Software arms a batch with ``COMMAND.ARM`` (or the engine arms one in automatic
mode). From the first valid word that enters the slice after the arm, the slice
counts valid words and records every D-th one (the D-th, 2D-th, and so on, with D
from ``DECIM``), up to ``BATCH`` records at addresses 0 to ``BATCH``-1. It then
stops and sets its ``STATUS.DONE`` bit, and takes no record until the next arm.
An arm clears the done bits and restarts the count. A batch and its merge are
governed by the ``BATCH`` value that stands when the batch is armed, and a
``BATCH`` write accepted after the arm governs the next batch. A write of
``DECIM`` while a batch is armed takes effect from the next record, because the
count is reloaded from ``DECIM`` after each record. Arming takes effect in every slice on the same word, so the four
slices record the same words.

.. list-table::
   :header-rows: 1

   * - memory
     - bits
     - contents
   * - window (``u_cap_window``)
     - 53:0
     - the nine window samples, sample i in bits 6i+5 to 6i
   * -
     - 56:54
     - decided level
   * -
     - 63:57
     - zero
   * - hidden (``u_cap_hidden``)
     - 29:0
     - ``m1[j]`` in bits 6j+5 to 6j (zero for j of H or more)
   * -
     - 53:30
     - ``m2[k]`` in bits 30+6k+5 to 30+6k
   * -
     - 60:54
     - soft output ``y``
   * -
     - 63:61
     - decided level

Capture writes and engine reads never meet on a memory: arming is refused while
the engine is busy, and the engine starts only when all four slices are done.
For the engine's automatic start and for the rule of ``COMMAND.START``, every
slice is not done from the edge at which an arm is carried out, and the engine
never leaves idle at that edge. An arm taken with OKAY is therefore followed by
an update of its own batch, whole, and never of the batch that it discards.

Weight update
=============

The engine runs only in the leader (``CTRL.LEADER`` = 1). ``COMMAND.START``
starts an update, which sets ``STATUS.BUSY`` until the update has ended, and runs
these steps in order.

1. Merge. With B the ``BATCH`` of the armed batch (see `Capture`_), for each
   slice s and record r below B, record n = s*B + r is written to ``u_batch`` as
   word 2n (window) and word 2n+1 (hidden).
2. Clear. The gradient sum of every used parameter is set to 0.
3. Gradients. For every record n, in order, every gradient term below is added to
   its parameter's gradient sum.
4. Update. Every used parameter's master is updated from its gradient sum, and its
   rounded value is written to the slices' shadow banks and, in index order, sent
   on the weight chain.
5. Swap. A swap message is sent on the weight chain and the engine's own swap is
   scheduled (see `Weight chain`_). ``BUSY`` falls when the message has been sent.

Used parameters are those that exist for the built H. Step 4 does not begin while
a swap is pending, so the engine never sends a parameter message inside its own
swap window.

Master weights and rounding
---------------------------

For a used index p below 0x80, word p of ``u_weights`` holds the master ``M``
(16-bit) in bits 15 to 0 and the gradient sum ``G`` (16-bit) in bits 31 to 16.
The datapath value of a weight is ``sat6((M + 128) >>> 8)`` and of a bias
``sat12((M + 8) >>> 4)``. Words 0x80 + m and 0xC0 + m hold the engine's copies of
``T1[m]`` and ``T2[m]`` in bits 5 to 0 (upper bits zero when written through
``T1`` or ``T2``). A write through 0x400 changes only the ``u_weights`` word, not
the slices' table.

Gradient terms
--------------

For one record the engine takes ``x[i]``, ``level``, ``m1[j]``, ``m2[k]`` and
``y`` from the record, the tables from its copies, and ``w2`` and ``w3`` as the
rounded values of the current masters (the masters do not change during step 3).
With ``d(T, m) = T[m+1] - T[m]`` for m below 63 and ``T[63] - T[62]`` for m = 63:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
   * - target
     - ``t = (level - 3) * TARGET``
   * - output error
     - ``e3 = y - t``
   * - second-layer error
     - ``e2[k] = sat16((e3 * w3[k] * d(T2, m2[k])) >>> 4)``
   * - back sum
     - ``u[j] = sat16((sum_k e2[k] * w2[k][j]) >>> 4)``
   * - first-layer error
     - ``e1[j] = sat16((u[j] * d(T1, m1[j])) >>> 4)``

.. list-table::
   :header-rows: 1

   * - parameter
     - term
   * - ``w3[k]``
     - ``sat16(e3 * a2[k])``
   * - ``b3``
     - ``e3``
   * - ``w2[k][j]``
     - ``sat16((e2[k] * a1[j]) >>> 4)``
   * - ``b2[k]``
     - ``e2[k]``
   * - ``w1[j][i]``
     - ``sat16((e1[j] * x[i]) >>> 4)``
   * - ``b1[j]``
     - ``e1[j]``

Every addition to a gradient sum saturates: ``G = sat16(G + term)``. The products
are exact; only the named shifts and saturations round.

Update
------

``M = sat16(M - ((G * STEP) >>> 12))``, with ``STEP`` unsigned 15-bit. ``G`` keeps
its value after the update, so software can read it.

Weight chain
============

A message is 24 bits with a valid. Bits 23 and 22 give the kind.

.. list-table::
   :header-rows: 1

   * - kind
     - bits 21 to 14
     - bits 13 to 0
     - meaning
   * - 0
     - parameter index
     - value
     - write one parameter into the shadow banks
   * - 1
     - zero
     - zero
     - swap
   * - 2, 3
     - any
     - any
     - reserved, forwarded unchanged

Leader
------

The leader ignores ``wchain_in``. Its engine drives ``wchain_out``: the parameter
messages of an update in index order, one per cycle, then one swap message.
``COMMAND.SWAP`` in the leader also sends one swap message. Nothing else is sent.

Follower
--------

A follower (``CTRL.LEADER`` = 0) forwards every message it receives: a message on
``wchain_in`` in cycle n appears on ``wchain_out`` in cycle n+2, unchanged. It
loads each parameter message into its shadow banks, except during its own swap
window. A message is in the swap window when the edge that loads it into
``wchain_out`` lies from E + 1 to S + 10 (see `Swap offset`_). A parameter message
in the swap window is forwarded but not loaded, and sets ``STATUS.CHAIN_DROP``.

Swap offset
-----------

Every cluster, the leader included, schedules its own swap when a swap message is
loaded into its ``wchain_out`` register, at edge E (so the message is on
``wchain_out`` in the cycle after E). The swap edge is S = E + ``SWAP_DELAY`` + 1, with
``SWAP_DELAY`` as it stands at E.
The word on ``sample_in`` in the cycle before S is the first word computed with
the new set, and its soft outputs appear 12 cycles later. A follower's E is 2
cycles after the previous cluster's, plus one cycle for every register that the
lane adds on the chain between them. If d_j is the number of cycles from the
leader's E to cluster j's (j = 0 the leader), software programs ``SWAP_DELAY`` =
d_24 - d_j in cluster j of a 25-cluster lane, and all clusters swap on one word.
With no added register this is 48 - 2j, and the 6-bit field allows at most 15
added registers over the lane. ``COMMAND.SWAP`` in a follower schedules a local swap as if a swap message
had been loaded at the edge that completes the command's core access.

A swap message in the swap window is forwarded and otherwise ignored.

AHB-Lite slave
==============

The slave is a 32-bit AHB-Lite slave with word access only. It ignores ``hburst``,
``hprot`` and ``hmastlock``, which are not ports.

Responses
---------

.. list-table::
   :header-rows: 1

   * - transfer
     - response
   * - IDLE or BUSY (``htrans[1]`` = 0), or ``hsel`` = 0
     - OKAY with no wait state
   * - ``hsize`` other than word, or ``haddr[1:0]`` not zero
     - ERROR, from the first data-phase cycle
   * - any transfer while the synchronized core-reset flag is set
     - ERROR, from the first data-phase cycle
   * - any other transfer
     - wait states while the core carries it out, then OKAY or ERROR as the
       register map gives

ERROR takes two cycles: ``hreadyout`` low and ``hresp`` high, then both high. Any
transfer that goes to the core takes at least three wait states. ``hrdata`` is
valid in the last cycle of an OKAY read and is zero otherwise.

Crossing and resets
-------------------

The core half and the AHB half exchange a four-phase request and acknowledge.
The AHB half holds address, write data and direction stable from raising the
request until it sees the acknowledge fall; the core half holds read data and an
error flag stable while its acknowledge is high. Each half resets to idle and
raises nothing until it has seen the other side's idle level.

``hresetn`` is the AHB half's synchronous reset, taken at its pin with no
synchronizer, so the first address phase after its release is captured. After
``hresetn`` is released, and after the synchronized core-reset flag clears, the
AHB half waits a guard of 12 ``hclk`` cycles before it raises a request. A
transfer that arrives during the guard is held with wait states and carried out
after it. A core access whose request falls before it ends raises no
acknowledge, and the guard outlasts an acknowledge raised before the fall, so no
acknowledge from before a reset completes a new transfer.

While ``hresetn`` is asserted, ``hreadyout`` is 1 and ``hresp`` is 0, and the core
keeps equalizing with its current weights and tables. A transfer that the core had
already started is carried out in the core but not reported.

While the core domain is in reset, every transfer gets ERROR. A transfer already
waiting for the core is completed with ERROR. A transfer that ends with ERROR
because of a core reset is not carried out. After a core reset the core half
answers every request with an acknowledge carrying the error flag until it has
seen the AHB half's core-reset flag set and clear again, so a request that the AHB
half raised before its flag was set is refused in the core too, however short the
reset. This holds with ``test_mode`` = 0 while the ``hclk`` period is longer than
the ``core_clk`` period, as in both functional modes of every grade. The one
exception is a ``u_weights`` write that the core had already made when
``core_rst_n`` fell: the memories are not reset, so the word stays written, although
the transfer can still end with ERROR. With ``test_mode`` = 1 both halves take the
pin itself at their own edges, so a pulse that an ``hclk`` edge sees and no
``core_clk`` edge sees ends a waiting transfer with ERROR while the core carries it
out. No reset of either domain, however short,
leaves the AHB half waiting. The synchronized core-reset
flag is set within 3 ``hclk`` cycles of ``core_rst_n`` falling. It clears at the
third ``hclk`` edge after ``core_rst_n`` rises, or at the fourth when the rise comes
close to an edge.

Order on shared resources
-------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - users
     - outcome
   * - ``u_weights``
     - AHB and engine
     - an AHB read wins the port for one cycle and the engine stalls one cycle;
       AHB writes get ERROR while ``BUSY`` is 1, so an engine read-modify-write
       never meets one
   * - capture memories
     - capture and engine
     - never together: ``ARM`` gets ERROR while ``BUSY``, and ``START`` gets ERROR
       unless every slice is done
   * - ``u_batch``
     - engine only
     -
   * - shadow banks
     - engine, chain, AHB, swap
     - the engine writes only while ``BUSY``, when AHB shadow writes get ERROR; in
       the swap window AHB shadow writes get ERROR and chain loads are dropped; in
       a follower an AHB shadow write waits for the first cycle without a chain
       load
   * - tables
     - AHB only
     - AHB table writes get ERROR while ``BUSY``; in a follower an AHB table write
       waits for the first cycle without a chain load

Register map
============

Addresses are byte addresses on ``haddr[11:0]``. Every register is 32 bits and
word-aligned. Bits not listed read as 0 and ignore writes. An address not listed
gets ERROR.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``LEADER``; bit 1 ``AUTO``
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``; bit 1 ``ARMED``; bits 5:2 ``DONE`` (slice 3 to 0);
       bit 6 ``SWAP_PENDING``; bit 7 ``CHAIN_DROP``. ``ARMED`` is 1 from an arm
       until every slice's batch is complete
   * - 0x008
     - ``BATCH``
     - RW
     - 32
     - records per slice, 1 to 32
   * - 0x00C
     - ``DECIM``
     - RW
     - 1
     - decimation D, 1 to 65535
   * - 0x010
     - ``STEP``
     - RW
     - 0
     - step size, bits 14:0
   * - 0x014
     - ``SWAP_DELAY``
     - RW
     - 0
     - bits 5:0
   * - 0x018
     - ``SHIFT``
     - RW
     - 0
     - ``SHIFT1`` bits 3:0, ``SHIFT2`` bits 11:8, ``SHIFT3`` bits 19:16
   * - 0x01C
     - ``THRESH_LO``
     - RW
     - 0
     - ``THRESH[0]`` bits 6:0, ``THRESH[1]`` bits 14:8, ``THRESH[2]`` bits 22:16
   * - 0x020
     - ``THRESH_HI``
     - RW
     - 0
     - ``THRESH[3]`` bits 6:0, ``THRESH[4]`` bits 14:8, ``THRESH[5]`` bits 22:16
   * - 0x024
     - ``TARGET``
     - RW
     - 16
     - target level spacing, bits 5:0, unsigned
   * - 0x028
     - ``COMMAND``
     - WO
     -
     - bit 0 ``ARM``; bit 1 ``START``; bit 2 ``SWAP``; bit 3 clears ``CHAIN_DROP``;
       reads return 0
   * - 0x02C
     - ``ID``
     - RO
     - see contents
     - reads 0x4E4E0000 plus ``HIDDEN1`` (bits 3:0)
   * - 0x400 + 4p
     - ``u_weights`` word p
     - RW
     -
     - p = 0 to 255, the raw 32-bit word
   * - 0x800 + 4m
     - ``T1[m]``
     - RW
     - slices' table 0; reads return the ``u_weights`` word, which is not reset
     - m = 0 to 63, bits 5:0; writes the slices' table and word 0x80 + m of
       ``u_weights``; reads word 0x80 + m whole
   * - 0x900 + 4m
     - ``T2[m]``
     - RW
     - slices' table 0; reads return the ``u_weights`` word, which is not reset
     - m = 0 to 63, bits 5:0; writes the slices' table and word 0xC0 + m of
       ``u_weights``; reads word 0xC0 + m whole
   * - 0xC00 + 4p
     - shadow parameter p
     - WO
     -
     - p = 0 to 127, value in bits 13:0; reads return 0

Write rules
-----------

.. list-table::
   :header-rows: 1

   * - write
     - gets ERROR and changes nothing when
   * - ``CTRL``
     - ``BUSY`` is 1
   * - ``BATCH``
     - ``BUSY`` is 1, or the value is 0 or above 32
   * - ``STEP``, ``TARGET``
     - ``BUSY`` is 1
   * - ``DECIM``
     - the value is 0 or above 65535
   * - ``SHIFT``, ``THRESH_LO``, ``THRESH_HI``, ``SWAP_DELAY``
     - never
   * - ``u_weights``, ``T1``, ``T2``
     - ``BUSY`` is 1
   * - shadow parameter
     - ``BUSY`` is 1, or a swap is pending
   * - ``COMMAND`` with ``ARM``
     - ``BUSY`` is 1
   * - ``COMMAND`` with ``START``
     - ``BUSY`` is 1, ``LEADER`` is 0, or a slice is not done
   * - ``COMMAND`` with ``SWAP``
     - ``BUSY`` is 1 or a swap is pending
   * - ``STATUS``, ``ID``
     - always

``COMMAND`` bits act in the order ``ARM``, ``START``, ``SWAP`` when several are set,
and the whole write gets ERROR if any of them would, each judged after the earlier
ones act, so ``ARM`` with ``START`` and ``START`` with ``SWAP`` always get ERROR.
A ``BATCH`` write while a batch is armed is accepted and governs the next batch. ``LEADER`` changes only while
the engine is idle, which the first rule ensures.

Automatic mode
--------------

With ``CTRL.AUTO`` = 1 in the leader, the engine starts an update whenever it is
idle and every slice is done with a batch armed after the last update began, the
first update included. At the end of each update it arms a new batch. The
automatic arm acts as a ``COMMAND.ARM`` whose core access completes two edges
after the edge at which the update's swap message is loaded into ``wchain_out``,
so it takes the ``BATCH`` that stood while the update ran. Software can
read ``u_weights`` at any time and the engine stalls one cycle for each read.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what goes on
   * - ``core_rst_n``
     - the core domain: both slice banks, tables, registers, engine, capture
       state, weight chain, pipeline
     - the AHB half answers ERROR while the flag is set and completes a waiting
       transfer with ERROR; from the first ``core_clk`` edge after
       ``core_rst_n`` falls, ``soft_valid``, ``soft_out`` and
       ``wchain_out_valid`` are 0
   * - ``hresetn``
     - the AHB half and its side of the handshake
     - the core equalizes on, the engine runs on, and a started core access
       completes unreported

``core_rst_n`` passes a reset synchronizer (asynchronous assertion, release after
two ``core_clk`` edges, bypassed by ``test_mode``). Every port of the core domain
leaves reset on the same edge. For a rise of ``core_rst_n`` in cycle q-1 the
synchronizer's edges are q and q+1, and the sample word and the chain message of
cycle q+1 are the first that the cluster takes, so that word's soft outputs
appear in cycle q+13. With ``test_mode`` = 1 the first word and message taken are
those of cycle q-1, in which ``core_rst_n`` rises.

The AHB half's core-reset flag comes from a flop on ``hclk`` that ``core_rst_n``
clears at once, so a pulse of any length sets it, followed by two plain ``hclk``
flops. With ``test_mode`` = 1 the flag follows ``core_rst_n`` with no delay, so a
transfer whose address phase starts after ``core_rst_n`` has risen is never
refused for the flag.

The shadow and active banks, the tables and the registers reset to zero, except
``BATCH``, ``DECIM`` and ``TARGET``, which reset to the values in the register map.
A swap right after reset, with no load, therefore gives a soft output of 0 for
every valid word. The memories are not reset.
After ``core_rst_n`` the engine's clock gate is open while reset is asserted, so
the engine always receives its synchronous reset; ``LEADER`` = 0 then closes it.

Slice ports
===========

The slice's ports are registered at the slice's edge. Its inputs come from top
flops (``rst_n`` from the core reset synchronizer) and its outputs go to top flops, so each crossing of the slice edge is one
flop-to-flop path of one cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``win_data``
     - in
     - 54
     - the nine window samples
   * - ``win_valid``
     - in
     - 1
     - window valid
   * - ``win_swap``
     - in
     - 1
     - the swap point, one cycle ahead: the word on ``win_data`` in the next
       cycle is the first of the new set
   * - ``soft_data``
     - out
     - 7
     - soft output ``y``
   * - ``soft_valid``
     - out
     - 1
     - soft output valid
   * - ``cfg_valid``
     - in
     - 1
     - configuration write
   * - ``cfg_addr``
     - in
     - 8
     - 0x00 to 0x7F shadow parameter, 0x80 + m ``T1[m]``, 0xC0 + m ``T2[m]``
   * - ``cfg_data``
     - in
     - 14
     - value
   * - ``cfg_shift``
     - in
     - 12
     - ``SHIFT1`` bits 3:0, ``SHIFT2`` bits 7:4, ``SHIFT3`` bits 11:8, static
   * - ``cfg_thresh``
     - in
     - 42
     - ``THRESH[m]`` in bits 7m+6 to 7m, static
   * - ``cap_arm``
     - in
     - 1
     - one-cycle arm pulse
   * - ``cap_decim``
     - in
     - 16
     - D, taken again after each record
   * - ``cap_batch``
     - in
     - 6
     - ``BATCH`` of the armed batch, static while armed
   * - ``cap_done``
     - out
     - 1
     - the batch is complete
   * - ``cap_rd_en``
     - in
     - 1
     - capture read
   * - ``cap_rd_sel``
     - in
     - 1
     - 0 window memory, 1 hidden memory
   * - ``cap_rd_addr``
     - in
     - 7
     - record address
   * - ``cap_rd_data``
     - out
     - 64
     - read data, valid 3 cycles after ``cap_rd_en`` at the slice's pins

A slice input taken at edge n acts as if the same signal had reached the slice one
cycle earlier with no register. The top drives ``win_*`` from its sample input
register, so the slice's window register is stage 2 of the pipeline, and takes
``soft_*`` into its soft output register, stage 12. The configuration write takes
effect at the edge after its input register. ``cap_arm`` reaches all four slices in
the same cycle.
