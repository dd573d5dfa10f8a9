Plan
====

washboard-tts is the switching core of an eight-port time-triggered Ethernet
switch for avionics. It receives frames from eight 100 Mbit/s RMII ports and
from the host, polices them by traffic class, stores them in a 12 KB buffer and
sends them on their egress ports at their scheduled times or by priority. It is
one flat block in sky130hd with ten 512x32 SRAMs, signed off at 75 MHz. The
traffic classes, their priority, the timely block and the permanence function
are those of the TTEthernet dataflow concept (TTEthernet Dataflow Concept,
sections II and III) and of the synchronization services in Design and
Realization of TTE Network Based on EDA (section II). What is seen at the ports
is in the interface document.

Data flow
---------

A frame's path is ``rmii_rx``, receive FIFO, ``rx_port``, ``frame_buffer``,
``dispatcher``, transmit FIFO and ``rmii_tx``. The receiver checks the CRC,
drops the FCS and packs the bytes into 32-bit words, which cross into the core
clock through an asynchronous FIFO. The start-of-frame delimiter crosses by a
toggle synchronizer and is stamped on the local count. ``rx_port`` reads the
destination address, asks the policer for a verdict, writes the frame into
cells and, at the frame's end, commits it or releases its cells. The commit
enqueues the frame for its egress ports, or for TT records it in the flow
state. Each dispatcher takes its next frame by class and time, reads it from
the buffer into its transmit FIFO and sends a launch across to its
transmitter. The host is a ninth source and sink of the buffer.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 66

   * - Unit
     - Copies
     - Clock
     - Function
   * - ``rmii_rx``
     - 8
     - port
     - preamble and delimiter, CRC-32 check, FCS removal, packing, frame
       errors, delimiter toggle
   * - ``rx_port``
     - 8
     - core
     - arrival stamp, header request, cell allocation and writes, commit or
       release at the frame's end
   * - ``policer``
     - 1
     - core
     - header arbiter, flow lookup, acceptance window, RC gap, verdict,
       commit and enqueue
   * - ``guardian``
     - 1
     - core
     - violation count per port, blocking
   * - ``frame_buffer``
     - 1
     - core
     - six SRAMs, free-cell map, links, reference counts, quotas, write and
       read arbiters, chain releases
   * - ``flow_tables``
     - 1
     - core
     - configuration, schedule and state SRAMs, their arbitration, the state
       read-modify-write engine, the sweep and the RC scan
   * - ``time_base``
     - 1
     - core
     - local count, cluster cycle, offset step, schedule half
   * - ``schedule_walker``
     - 1
     - core
     - a read position per port in the active schedule, dispatch points as
       local times, a horizon per port
   * - ``dispatcher``
     - 8
     - core
     - queues, dispatch points, PCF permanence, timely block, TT prefetch,
       transparent clock, launch
   * - ``rmii_tx``
     - 8
     - port
     - preamble, serializer, CRC-32, gap, launch
   * - ``host_port``
     - 1
     - core
     - the two host streams, as a writer and a reader of the buffer
   * - ``apb_bridge``
     - 1
     - APB and core
     - APB3 slave and its four-phase handshake into the core
   * - ``registers``
     - 1
     - core
     - registers, counters, interrupt, table access

Wrappers: ``sram_512x32`` (the SRAM and its read register), ``cdc_fifo``
(gray pointers, DEPTH of 4, 8 or 16), ``sync_2ff``, ``toggle_sync``,
``reset_sync`` and ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_1``, test
enable from ``scan_en``). A read of ``sram_512x32`` driven in cycle *c* is
sampled by the SRAM at the end of *c*, its data comes after the falling edge
in *c* + 1, and it is registered at the end of *c* + 1, so ``rdata`` is valid
in cycle *c* + 2.

Conventions inside the core
---------------------------

Every signal between units is registered at its source, except an arbiter's
grant. A request with a grant (``*_req`` and ``*_gnt``) holds its request and
payload until the grant is high in a cycle, and the transfer happens in that
cycle. A grant is a one-cycle pulse. A ``*_valid`` without a grant is a
one-cycle pulse that is always taken. Results come with the grant unless a
response is named.

Words in the buffer and the FIFOs hold byte *k* of the frame in bits
8(*k* mod 4)+7 to 8(*k* mod 4). The destination address is passed as
``hdr_da[47:0]`` with its first byte in bits 47:40. Frames are stored without
FCS, 60 to 1514 bytes, in at most 24 cells. Cell *c* is in bank *c*/32 at
addresses 16(*c* mod 32) to 16(*c* mod 32)+15.

Class codes are 0 BE, 1 RC low, 2 RC high, 3 TT and 4 PCF. The four egress
queues are indexed 0 BE, 1 RC low, 2 RC high and 3 PCF.

Unit interfaces
---------------

The names are those of ``washboard_tts``. Source indices 0 to 7 are the ports
and 8 is the host. Chain-release indices 0 to 8 are the writers, 9 to 17 the
readers and 18 the policer.

.. list-table:: rmii_rx to the receive FIFO
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``fifo_wr_en``, ``fifo_data``
     - One word a cycle when written. ``last`` marks the frame's final word,
       with ``nbytes`` valid bytes less one, and ``err`` set if the frame is
       in error. A frame with no whole word still gets a final word with
       ``err`` set.
   * - ``fifo_full``
     - A word written while full is lost, and the frame's final word gets
       ``err``.
   * - ``sfd_toggle``
     - Changes in the cycle after the delimiter's last dibit is sampled.

.. list-table:: rx_port and the policer
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``hdr_req``, ``hdr_da``, ``hdr_stamp``, ``hdr_gnt``
     - One header request a frame, with a grant.
   * - ``vd_valid[p]``, ``vd``
     - The verdict for port *p*'s request, on a bus shared by all ports.
       ``accept`` 0 drops the frame. ``violation`` is informational.
       For TT, ``mask[8]`` is 0 and ``window`` is the next window to store.
   * - ``cm_req``, ``cm_desc``, ``cm_ack``
     - A commit of a complete good frame. ``cm_ack`` is a response pulse when
       the policer has taken over the frame's references, after which the
       writer forgets the frame. Commits from the host have ``flow`` 0 and
       ``window`` 0.

.. list-table:: writers and frame_buffer
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``al_req``, ``al_group``, ``al_has_prev``, ``al_prev``, ``al_count``
     - Allocate a cell with a reference count of ``al_count`` and, if
       ``al_has_prev``, link ``al_prev`` to it. ``al_group`` 1 is a BE or
       host-bound frame under the quota.
   * - ``al_gnt``, ``al_ok``, ``al_cell``
     - With the grant, ``al_ok`` 0 means no cell, and the writer drops the
       frame. Writers never wait for a cell.
   * - ``wr_req``, ``wr_cell``, ``wr_word``, ``wr_data``, ``wr_gnt``
     - Write one word.
   * - ``ch_req``, ``ch_head``, ``ch_cells``, ``ch_dec``, ``ch_gnt``
     - Take ``ch_dec`` references from ``ch_cells`` cells, starting at
       ``ch_head`` and following the links. The grant is taken at once and
       the walk goes on inside the buffer. A cell whose count reaches 0 is
       free.

.. list-table:: readers and frame_buffer
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``rd_req``, ``rd_cell``, ``rd_word``, ``rd_gnt``
     - Read one word. A reader may have several reads outstanding.
   * - ``rd_valid[s]``, ``rd_data``, ``rd_link``
     - The response, in request order for each reader, on buses shared by
       all readers. ``rd_link`` is the link of the cell read.
   * - ``rel_req``, ``rel_cell``, ``rel_gnt``
     - Take one reference from a cell once its last needed word is read.

.. list-table:: the enqueue bus
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``enq_valid``, ``enq_desc``
     - A frame for every destination in ``enq_desc.mask`` whose queue has
       space. Never high in two cycles running.
   * - ``q_space[s]``
     - Bit *q* is 1 while queue *q* of destination *s* has a free entry. The
       host has one queue and sets all four bits alike.

.. list-table:: flow_tables
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``cfg_rd_req``, ``cfg_rd_addr``
     - Read both configuration words of an entry. Always taken.
       ``cfg_rd_valid`` and ``cfg_rd_data`` ({high, low}) follow 2 cycles
       later.
   * - ``sched_p_*``
     - The policer's schedule read, always taken, data 2 cycles later.
   * - ``sched_w_*``
     - The walker's schedule read, with a grant, data 2 cycles after it.
   * - ``st_req``, ``st_op``, ``st_flow``, ``st_wdata``, ``st_min_delta``
     - A state operation for the policer, done whole before any other
       operation on the state memory. ST_READ returns the word.
       ST_COMMIT_TT writes ``st_wdata`` and returns the old word.
       ST_COMMIT_RC passes when the old word is not valid or its stamp is at
       most the new stamp (``st_wdata[30:0]``) less ``st_min_delta``, on a
       31-bit wrapped difference, and then writes ``{1, stamp}``.
   * - ``st_ack``, ``st_pass``, ``st_rdata``
     - The response pulse.
   * - ``tt_req[p]``, ``tt_flow[p]``
     - A dispatcher's read-modify-write of a TT record: if the record holds a
       frame with pending bit *p*, clear the bit.
   * - ``tt_ack[p]``, ``tt_hit``, ``tt_head``, ``tt_len``
     - The response pulse. ``tt_hit`` 1 hands the dispatcher one reference to
       the frame.
   * - ``tb_*``
     - Table access for the registers, word address ``paddr[15:2]``. The
       datapath goes first.
   * - ``busy``
     - High during the sweep after reset.

.. list-table:: schedule_walker and dispatchers
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``pt_valid``, ``pt_ready``, ``pt_time``, ``pt_flow``
     - A dispatch point on the local count, with a valid and ready handshake.
       A dispatcher holds up to four.
   * - ``horizon[p]``
     - Every point of port *p* before ``horizon[p]`` has been handed over or
       is offered.

Time base
---------

The local count ``now`` is a 32-bit free-running count of core cycles. It
wraps after 57.3 s, and every comparison of two times uses the signed 32-bit
difference, so any two times compared must lie within 28.6 s of each other.
The current cluster cycle started at ``cycle_start`` and the previous one at
``prev_start``. The next one starts at ``next_start``, which is fixed one cycle
ahead. When ``now`` reaches ``next_start``, ``cycle_wrap`` pulses for one
cycle, the starts move on, ``active_half`` takes ``next_half``, and the new
``next_start`` is the new start plus CYCLE_LEN plus any offset step written
since the last boundary. ``next_half`` takes the requested half at the same
moment. A step or a half switch written in cycle *N* therefore acts at the
start of cycle *N* + 2, and the walker, which places the points of cycle
*N* + 1 during *N*, always knows the start and half of the cycle it places.
The synchronized time is ``now`` plus the sum of the steps taken. A step never
jumps a dispatch point, because dispatch points are local times. While the
schedule is disabled, or CYCLE_LEN is 0, no boundary is taken, and enabling it
starts a cluster cycle at once.

Schedule walker
---------------

The walker keeps for each port a read position in the active half, with the
start time of the cluster cycle that position belongs to. Ports are served in
turn. A position advances past entries of other ports, hands each of its own
entries to its dispatcher as the local time ``cycle_start + offset``, and
stops when its dispatcher holds four points or when the entry lies more than
LOOKAHEAD = 32,768 cycles (437 us) ahead of ``now``. At the end of the list a
position of the current cycle wraps to the first entry of ``next_half``, with
``next_start`` as its base. A position already in the next cycle waits at the
end of the list until the boundary, and its horizon is then the end of the
next cycle. ``horizon[p]`` is the time of the entry at which
position *p* stands, so a port with few or no points always has a horizon at
least LOOKAHEAD ahead, longer than the 9,228 cycles of a maximum frame with its
gap. A full dispatcher stops only its own position. With the schedule disabled,
or CYCLE_LEN or DISPATCH_COUNT at 0, no point is given and every horizon is
``now`` plus LOOKAHEAD.

Dispatcher
----------

A dispatcher holds four dispatch points, four queues and one frame in
transmission. ``wire_free`` is the local time at which the port's current frame
and its gap end. The duration of a frame of *L* stored bytes is
(*L* + 24) x 6 cycles: preamble and delimiter 8 bytes, FCS 4, gap 12.

TT. At PREFETCH_LEAD = 64 cycles before its next point *P*, the dispatcher asks
for the TT record of the point's flow. With a hit it checks that
*P* + WIRE_LATENCY + duration + GUARD is not after the following point (or the
horizon). If not, it releases the frame and counts it too long. Otherwise it
reads the frame into the transmit FIFO behind any frame still there, and
toggles the launch within 3 cycles of ``now`` reaching *P*. A TT frame whose
first word is not in the FIFO at *P* is released. Without a hit the point
passes unused.

Other classes. When no frame is being read, the dispatcher takes the head of
the first queue, in the order PCF (once its permanence point has passed),
RC high, RC low, BE, whose frame fits. The launch time is
*T* = max(``now`` + LAUNCH_DELAY, ``wire_free``), with LAUNCH_DELAY = 40
cycles, enough to read the first words through the buffer's read arbiter. The frame fits when
*T* + WIRE_LATENCY + duration + GUARD is not after the next point, or the
horizon if it holds none. It then reads the first words into the transmit
FIFO and toggles the launch at *T*.

PCF. The permanence point is the arrival stamp plus PCF_DELAY less the
transparent clock carried in the frame, taken in core cycles as
(TC / 2\ :sup:`16` ns) x 0.075. On its way to the FIFO the transparent clock
is increased by (*T* + SFD_LATENCY - stamp) x 873,813. SFD_LATENCY = 52
cycles is the mean time from ``now`` reaching *T* to the delimiter's last
dibit at the pin: the toggle flips 2 core cycles after *T*, the port-side
synchronizer and the transmitter's output register take 2 to 3 port cycles
after that, and the delimiter's last dibit follows the first preamble dibit by
31 port cycles, 686.7 to 706.7 ns in all. The field's error is then within
one port cycle.

Reading. The dispatcher reads its frame word by word, gives up its reference to
each cell once its last needed word is read, and follows ``rd_link`` to the
next cell. A frame it drops before the end is released by a chain release of
its remaining cells.

Port down. While ``link_up`` or ``enable`` is low, queued frames are released
as they reach the head, TT records are taken and released at their points, and
no new frame is chosen. A frame already chosen when ``enable`` falls is read
and launched as planned, since its words may already be in the FIFO. A link
drop cuts the frame in hand, which is released and reported as cut.

Derived sizes and margins
-------------------------

Buffer. 12 KB in cells of 64 bytes is 192 cells, 32 in each SRAM. With all
eight ports receiving at line rate and each egress port fed at most at line
rate, a port holds at most the cells of the frame it receives, the frame it
sends and one waiting frame of one cell, so *c* + 2 cells for frames of *c*
cells. Eight ports then need 8(*c* + 2) cells. For minimum frames this is 24
cells. BE frames are lossless while 8(*c* + 2) is within the quota of 160,
that is up to *c* = 18, frames of 1,152 bytes. Critical traffic, with the whole
192, is lossless up to *c* = 22, frames of 1,408 bytes. The reserve of 32 cells
keeps one maximum frame of every critical class on its way while BE fills its
quota.

Bandwidth. Eight ports at line rate write one word every 3 core cycles and read
one every 3. The arbiters grant one write and one read a cycle, with the write
first on the same bank, so the buffer has three times the needed rate.

Queues. A minimum frame takes 504 cycles on the wire. A queue that one ingress
port feeds at line rate holds at most two frames. The limits (2 PCF, 4 RC high,
4 RC low, 8 BE per port, 16 for the host) keep a burst of two ingress ports
into one egress port lossless for 8 minimum frame times, 54 us, and a PCF
behind another waiting for its permanence point. The queues are registers, so
their depth is a trade of area against burst length. The host queue is deeper
because the host reads in bursts.

Verdict time. The policer serves one header at a time in at most 12 cycles, so
eight waiting headers are served within 96 cycles. While it waits, ``rx_port``
holds up to four words beside the two address words, and the receive FIFO
holds FIFO_DEPTH more. Words arrive every 24 cycles, so at depth 4 the port
can wait 8 x 24 = 192 cycles, twice the worst case.

Stamp error. The delimiter is sampled on a port edge, crosses through two core
flops and is stamped on the next core edge. Metastability adds up to one core
cycle and the phase of the core edge another, and the port clock quantizes by
20 ns. The stamp is ``now`` less STAMP_LATENCY = 7 cycles, the nominal latency,
and its error is within 2 core cycles plus 20 ns, 46.7 ns or 3.5 cycles.
WINDOW_WIDEN resets to 4 cycles.

RC tolerance. Two stamps differ by at most 7 cycles of stamp error, and a
sender at +100 ppm against a switch at -100 ppm shortens a gap *G* by
2 x 10\ :sup:`-4` *G*. RC_TOLERANCE must be at least 7 + 2 x 10\ :sup:`-4` *G*
for the largest gap. Its reset value of 32 serves gaps up to 125,000 cycles
(1.67 ms). The flow state keeps 31 bits of stamp, which wrap after 28.6 s, and
the background scan clears a stamp older than 2\ :sup:`24` cycles, the largest
gap, visiting each entry every 4,096 cycles, every 28 ms in all.

Guard band. All ports share ``clk_port``, so ingress and egress run at one
rate, but ``clk_port`` may differ from ``clk_core`` by 200 ppm in all. Over the
9,228 cycles of a maximum frame with its gap that is 1.9 cycles. The launch
crosses with a spread of one port cycle, 1.5 core cycles. GUARD = 12 cycles
covers both with 8 cycles to spare.

Launch latency. The launch toggles within 3 core cycles of the dispatch point.
It is sampled by the first flop of the port-side synchronizer within one port
cycle and by the second on the next edge. The edge detector is combinational
from the second flop and its delayed copy, and the transmitter registers its
first dibit on the following edge, so the dibit leaves within 3 core cycles
plus 3 port cycles, 100 ns, of the point, or one port cycle later when the
first flop goes metastable. The requirement
is 7 core plus 5 port cycles, 193.3 ns. WIRE_LATENCY = 8 core cycles bounds
the launch-to-pin time in the dispatcher's arithmetic.

Bounds between clocks. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` from its source register to its first destination
register, with ``set_false_path -hold``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Crossing
     - Bound
     - Reason
   * - gray pointer bits, both directions
     - 10 ns
     - below the 13.333 ns core period, so a pointer is never sampled two
       counts apart
   * - FIFO storage to the read-side register
     - 20 ns
     - a word is written one write cycle and two read cycles before its
       pointer is seen, at least 26.7 ns
   * - delimiter and launch toggles
     - 6 ns
     - inside the launch and stamp budgets above
   * - APB request and acknowledge bits
     - 10 ns
     - below the core period
   * - APB address, write data and read data
     - 20 ns
     - held stable for two destination cycles before the bit that qualifies
       them is seen
   * - raw resets to their synchronizers
     - 10 ns
     - asynchronous assertion, released through two flops

The bits of one gray pointer must arrive within 3 ns of each other after
routing, measured from the source flops' clock pins to the first synchronizer
flops' data pins, so that a pointer change is never seen as more than one
count.

Size
----

The first plan counted 38,000 cells with FIFO_DEPTH at 8. The first synthesis
of the whole RTL came to 112,965 cells at that depth, mostly flip-flops: the
69 event counters of the register map, the buffer's per-cell tables, and the
dispatchers' queues, points and time arithmetic. FIFO_DEPTH was then set to 4,
the allowed depth nearest 38,000, and the counters, the buffer tables and the
dispatcher arithmetic were rebuilt around shared adders without removing a
function. The flow's synthesis of that RTL gives 105,728 cells, of which 4,226
are buffers and ties, and 0.951 mm\ :sup:`2` of cell area. That is the planned
size from here on. It lies within the sign-off limit of 1.5 times the 76,000
cells of the locked limits. The figures of each synthesis are in the runs.

Floorplan
---------

The outline is 3:1 and fixed. The synthesized cells come to 1.135
mm\ :sup:`2` as scan twins and the ten SRAMs to 2.845 mm\ :sup:`2`
(284,538 um\ :sup:`2` each). At the starting utilization of 46% they give a
core of 5,094.96 x 1,697.28 um (11,076 sites by 624 rows) inside a die of
5,115.20 x 1,719.04 um, 8,793,316 um\ :sup:`2` at an aspect of 2.976. The
specification allows a die of at most 8,800,000 um\ :sup:`2` at an aspect
between 2.9 and 3.1. The flow takes these dimensions as given, so a later
change of the netlist moves the utilization and never the outline.

The south band, about 330 um tall, holds eight port slices west to east
under their RMII pins, each with its ``rmii_rx``, ``rmii_tx``, two FIFOs,
``rx_port`` and dispatcher. No SRAM row stands between the port band and the
logic that exchanges data with it: every SRAM lies against the north edge.
Two arrangements are judged at global routing.

Two rows. Both rows are in R0 with their pin edges facing south. The four
table SRAMs stand about 30 um below the north core edge. The six buffer
SRAMs stand below them, with a channel between the rows for the table row's
pins and read registers. The buffer row's pins face one contiguous logic
region that reaches down to the port band. The table SRAMs' nets, about 80 a
macro, pass down through the buffer row's channels and past its ends.

One row. All ten SRAMs are turned a quarter from R0 and stand in one row
along the north edge, about 683 um tall. They form mirrored pairs whose data
pins face each other across a shared channel, and whose address and control
pins face south. Port 1 of each SRAM faces the next pair and is tied off
there. The logic region below the row is about 990 um tall.

In both, the frame buffer's arbiters and read registers sit along the buffer
SRAMs' pin edges, and the policer and ``schedule_walker`` where the table
SRAMs' nets enter the logic region. ``host_port`` lies in the north-west
corner beside the SRAMs, and the APB bridge and registers in the north-east.
Host pins are on the north edge west of the SRAMs, APB pins with
``clk_apb`` and ``rst_apb_n`` east of them, and ``clk_core`` with
``rst_core_n`` over a channel in the middle of the north edge. Test ports
are on the west edge. ``clk_port`` and ``rst_port_n`` enter in the middle of
the south edge.

Channels are sized from the nets that cross them. The flow counts the nets
through each channel after placement (``flow/row_crossings.tcl``) against
its met2 and met4 tracks less the power straps, and the widths follow from
those counts. A channel between SRAMs carries a soft placement blockage, since
logic placed there fills the tracks at the channel's mouth. The placer spreads
the logic at a target density of the free-area utilization plus 0.10, with
routability-driven placement.

Power
-----

The grid has met1 rails, met4 straps kept off the SRAMs, and met5 straps across
the whole width that also feed the SRAMs' power pins. The met5 straps are the
block's supply pins and continue the chip's met5 grid. The supply is taken at
their west and east ends only. With ten SRAMs at 8 mW and about 50 mW of
logic, the block draws about 130 mW, 72 mA at 1.8 V. A strap of length *l* and
width *w* fed at both ends with a uniform load *I* drops *I R* / 8 at its
middle, with *R* = 0.0285 ohm per square x *l* / *w* on met5. With *N* straps a
net over the full length of 5,095 um, a drop of 40 mV (of the 54 mV allowed)
needs *N w* of at least 33 um. Straps of 3.2 um at a pitch of 100 um give
about 17 straps a net over the core's height, *N w* = 54 um.

Clock trees
-----------

``clk_core`` reaches sinks up to about 4.25 mm from its pin (1.7 mm down
the strip and 2.55 mm along it), and at ss_100C_1v60 a cell stage costs 0.4
to 0.8 ns with the slews of long wires. The tree is therefore built by the
flow's own script, with the same number of stages for every sink. Every clock
gate is an ``sdlclkp_4`` and is cloned for each group of up to 12 of its
registers within 150 um. The clones' enables are buffered as trees that
follow the clones, so that no enable net drives dozens of gates. Free
registers get a ``clkbuf_4`` for each such group, so every register is one
cell under a leaf, gated or not. Leaves form clusters of up to 12 within
300 um, each under a ``clkbuf_16``.

The trunk (``flow/core_trunk.tcl``) is an H-tree of ``clkbuf_16`` over the
logic region, placed from the core box, the SRAM boxes and the pin. A root
under the pin drives a net straight down the channel below the pin to the
middle of the logic region, halfway between the south edge and the lowest
SRAM. There a west and an east half buffer each drive two slice widths
(1,274 um) to the quarter point of their half. At each quarter point the
fork buffers drive one net each along the line of two slices to both slice
centres, 318 and 955 um away. A slice pair gets a fork for every 12 of its
slice taps. The slice taps stand at the slice centres, and each drives up to
six clusters within 400 um, or two clusters where they lie beside the SRAMs,
400 to 1,300 um north of the centre. There is no level between the slice
taps and the clusters. Every register therefore sees six cells (root, half,
fork, slice tap, cluster and leaf), and every SRAM clock pin sits on a leaf
like the registers beside it.

The stage sizes follow from the ss Liberty with the flow's wire model
(0.157 ohm and 0.215 fF per um on met3, 0.148 fF per um on met4). In a chain
of ``clkbuf_16``, each driving L um of met3 to the next, a stage costs
0.20 ns at no wire, 0.36 ns at 400 um, 0.51 ns at 800 um and 0.70 ns at
1,300 um, with slews of 0.17, 0.29 and 0.45 ns. On met4, 800 um costs
0.42 ns. A stage is therefore about 0.2 ns plus 0.38 ns per mm of met3. The
pin reaches the farthest slice centre over 3,550 um, which costs 2.0 ns in
three stages and 2.35 ns in five stages of 710 um, since every added stage
costs more than the wire it takes away. The trunk uses the three long
stages, whose slews stay near 0.5 ns. A ``clkbuf_8`` is slower than a
``clkbuf_16`` on every trunk net (0.71 against 0.51 ns at 800 um). On the
r15 placement with its SRAMs moved against the north edge, a level of tiles
between the slice taps and the clusters left the latest sink at 4.64 ns at
ss, and without it the latest sink came at 4.17 ns.

In the first layout (``runs/r15``) the routed tree came out 0.5 ns later and
0.8 ns wider at ss than its placement estimate. Of its 142 root, half,
slice and region nets, the extracted wire capacitance of 134 stayed under
1.3 times the placement estimate, and the vertical root net, on met4, came
to 0.70 of it. Seven slice taps' nets grew 1.4 to 2.7 times, with routed
slews up to 1.35 ns. Those taps stood between the two SRAM rows, where the
south band could be reached only past the buffer SRAM row. In this
floorplan only the root's net passes the SRAMs, straight down the channel
under the pin.

On the placement of the two-row arrangement, the stages to the farthest
register, 4,005 um from the pin, are at ss with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Wire (um)
     - Load
     - Delay at ss (ns)
     - Slew (ns)
   * - pin to root
     - (input)
     - 5
     - 1 buffer
     - 0.05
     - 0.08
   * - root to half buffers, down the channel
     - ``clkbuf_16``
     - 1,318
     - 2 buffers
     - 0.58
     - 0.47
   * - half buffer to quarter point
     - ``clkbuf_16``
     - 1,279
     - 6 forks
     - 0.78
     - 0.50
   * - fork to two slice centres
     - ``clkbuf_16``
     - 961
     - 10 slice taps
     - 0.75
     - 0.45
   * - slice tap to clusters
     - ``clkbuf_16``
     - 531
     - 4 clusters
     - 0.56
     - 0.24
   * - cluster to leaves
     - ``clkbuf_16``
     - 527
     - 6 leaves
     - 0.45
     - 0.21
   * - leaf to registers
     - ``clkbuf_4``
     - 33
     - 6 registers
     - 0.37
     - 0.13
   * - total
     -
     -
     -
     - 3.54
     -

Every slice tap's input sees 2.15 to 2.18 ns at ss. Below them the slice
taps take 0.48 to 0.81 ns, the clusters 0.35 to 0.65 ns and the leaves up
to 0.68 ns, so the later sinks exceed the specification's 3.5 ns. With the
same script on the placements of both arrangements:

.. list-table::
   :header-rows: 1

   * - Placement parasitics (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - latest sink, two rows
     - 4.17
     - 2.47
     - 1.72
   * - latest sink, one row
     - 3.95
     - 2.31
     - 1.59
   * - median sink, two rows
     - 3.64
     - 2.12
     - 1.47
   * - median sink, one row
     - 3.57
     - 2.08
     - 1.44
   * - skew, earliest to latest, two rows
     - 1.18
     - 0.71
     - 0.51
   * - skew, earliest to latest, one row
     - 1.07
     - 0.61
     - 0.43
   * - skew, 1st to 99th percentile, two rows
     - 0.57
     - 0.34
     - 0.24
   * - skew, 1st to 99th percentile, one row
     - 0.51
     - 0.30
     - 0.22

The earliest sink is taken at its early arrival, which at ss lies about
0.3 ns before its late arrival with placement parasitics.

A lone sink gets padding buffers that bring it level with the registers
beside it. No clock net has a non-default rule, since the global router
repeats its extra iterations for each such rule while overflow stands, and
clock nets are routed on met3 and met4.

``clk_port`` enters in the middle of the south edge and gets a tree of its
own over the south band, with equal wire from the pin to each slice tap.
Every ``clk_port`` sink lies within a 0.6 ns window at each corner, designed
for about 0.5 ns, and the 56 RMII port registers lie within about 0.2 ns of
their mean. ``clk_apb`` stays in the north-east corner and is built by the
tree builder. In shift the test clock reaches the three trees from one
source, so their mean insertion delays are matched at every corner.

Scan
----

Every register is replaced by its scan twin at the floorplan, and the chains
are stitched after placement. The eight chains have equal length, within one
register. Each chain takes one eighth of the ``clk_port`` registers west to
east, then one eighth of the ``clk_core`` registers, taken in strips west to
east. The chain above the APB corner also takes the 92 ``clk_apb`` registers
and is given fewer core registers. Inside each part the order follows a
Hilbert curve over the part's registers, which keeps a link to about 18 um
on average. A ``dlxtn`` lockup latch, clocked
by the launching register's clock and open while it is low, stands wherever
a chain passes from one clock tree to another. No chain ends on the first
stage of a synchronizer. The scan enable reaches the registers and clock gates
through a two-level buffer tree grouped by place. Shift hold is repaired
with the shift constraints loaded, after the functional repair.
