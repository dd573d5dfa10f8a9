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
       ST_COMMIT_TT passes and writes ``st_wdata`` when the entry is a valid
       TT entry, and returns the old word. ST_COMMIT_RC passes when the
       entry is not a valid TT entry and the old word is not valid or its
       stamp is at most the new stamp (``st_wdata[30:0]``) less
       ``st_min_delta``, on a 31-bit wrapped difference, and then writes
       ``{1, stamp}``. Both commits read the entry with the state, in the
       same operation, and wait for a cycle in which the policer does not
       read the configuration.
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
       datapath goes first. A state write and an entry's high-word write
       first read the entry. The state write gives back the references of a
       TT frame that it removes when that entry is a valid TT entry, and the
       entry write, when it changes whether the entry is a valid TT entry,
       writes 0 to the state in the same way.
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
end of the list until the boundary. Its horizon is then the start of the
cycle after next, which the time base gives with any pending OFFSET_STEP and
the current CYCLE_LEN, and the position follows it until the boundary, so a
step written after it stopped is seen within a few cycles. A position in a
half whose DISPATCH_COUNT is 0 looks no further than that start while the
other half holds entries, since the cycle after it may use the other half.
``horizon[p]`` is the time of the entry at which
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

``wire_free`` comes from the transmitter. With the last FCS dibit of every
frame it flips an end toggle, which the dispatcher sees through a two-flop
synchronizer and one more register. No frame is chosen between a launch and the
report of its end. After the report, the next launch toggles 69 to 70 core
cycles after the last FCS dibit. The port-side synchronizer then samples it two
port edges before the 48-cycle gap ends, and the frame starts as the gap ends.
Each estimate of ``wire_free`` therefore spans one frame, and a train of frames
keeps the port's own rate whatever the ratio of the two clocks.

PCF. The permanence point is the arrival stamp plus PCF_DELAY less the
transparent clock carried in the frame, taken in core cycles as
(TC / 2\ :sup:`16` ns) x 0.075. On its way to the FIFO the transparent clock
is increased by (*T* + SFD_LATENCY - stamp) x 873,813. SFD_LATENCY = 52
cycles is the mean time from ``now`` reaching *T* to the delimiter's last
dibit at the pin: the toggle flips 2 core cycles after *T*, the port-side
synchronizer and the transmitter's output register take 2 to 3 port cycles
after that, and the delimiter's last dibit follows the first preamble dibit by
31 port cycles, 686.7 to 706.7 ns in all. Behind another frame the launch
reaches the transmitter as the gap ends, within the same latency. The field's
error is then within one port cycle at any length of busy time.

Reading. The dispatcher reads its frame word by word, gives up its reference to
each cell once its last needed word is read, and follows ``rd_link`` to the
next cell. A frame it drops before the end is released by a chain release of
its remaining cells.

Port down. While ``link_up`` or ``enable`` is low, queued frames are released
as they reach the head, TT records are taken and released at their points, and
no new frame is chosen. A frame already chosen when ``enable`` falls is read
and launched as planned, since its words may already be in the FIFO. A link
drop cuts the frame in hand, which is released and reported as cut.

``link_up`` is the port-side reset seen through a two-flop synchronizer on
``clk_core``, which only the core reset clears. While it is low, the core sides
of both port FIFOs are held empty and the dispatcher's count of frames on the
wire is cleared. The core sees ``link_up`` fall within 2 core cycles of a port
reset, 3 with metastability, and from the next edge takes no word and sends no
launch, so nothing changes on the core side later than 53.3 ns after the reset.
The port side is released on the fourth ``clk_port`` edge after the reset pin
rises, more than 60 ns after it fell, and only then samples the core's pointers
and launch toggle again. Its launch synchronizer takes the toggle's level at
that moment as its starting point, so a port reset alone gives no launch.

Derived sizes and margins
-------------------------

Buffer. 12 KB in cells of 64 bytes is 192 cells, 32 in each SRAM. With all
eight ports receiving at line rate and each egress port fed at most at line
rate, a port holds at most the cells of the frame it receives, the frame it
sends and one waiting frame of one cell, so *c* + 2 cells for frames of *c*
cells. Eight ports then need 8(*c* + 2) cells. For minimum frames this is 24
cells. BE frames are lossless while 8(*c* + 2) is within the quota of 160,
that is up to *c* = 18, frames of 1,152 bytes. Larger BE frames that arrive
together share the quota and can all be dropped. Critical traffic, with the
whole 192, is lossless up to *c* = 22, frames of 1,408 bytes. The reserve of 32
cells keeps one maximum critical frame on its way while BE fills its quota.
Critical frames that arrive together share it, and each one that finds no
cell is dropped.

Bandwidth. Eight ports at line rate write one word every 3 core cycles in sum
and read one every 3. The host can write and read a word in every cycle. The
arbiters grant one write and one read a cycle, each in turn among the nine
sources, and a bank serves one of them. A port write goes first on its bank. A
host write gives way to the reads of its bank and waits while one is pending,
so the host is held back by ``host_rx_ready`` and never by a port. A port
therefore writes at least one word in 9 cycles, against one in 24 at line
rate. Reads lose at most the third of the cycles that port writes take, so
even with the host reading in every cycle a port reads two words in 27 cycles.

Queues. A minimum frame takes 504 cycles on the wire. A queue that one ingress
port feeds at line rate holds at most two frames. The limits (2 PCF, 4 RC high,
4 RC low, 8 BE per port, 16 for the host) keep a burst of minimum frames from
two ingress ports into one idle egress port lossless for 7 frame times (47 us)
of BE and 3 (20 us) of RC high or RC low, and hold a PCF behind another
waiting for its permanence point. The queues are registers, so
their depth is a trade of area against burst length. The host queue is deeper
because the host reads in bursts.

Verdict time. The policer takes one header at a time. A BE, PCF or RC header
is answered 9 cycles after its grant, or up to 6 cycles later when its flow
state read waits behind another state operation. A TT header moves with its
entry to its port's search slot 4 cycles after its grant, and the next header
is taken, so eight TT headers that arrive together are all in their slots 33
cycles after their requests. The schedule memory gives one word a cycle, two
words a window. Windows are read for one slot at a time in its search order,
and every slot compares every window of its flow that is read, so waiting
headers share the reads. Eight searches of 16 windows then need at most the 64
windows of a half, 128 cycles, starting 8 cycles after the requests, when the
first start window is known. Reads made before the last header reached its
slot may be made again, at most 10 windows or 20 cycles. A verdict follows its
last window by at most 15 cycles, 7 to compare it and 8 to wait for the slot's
turn, and the state reads can hold the first window back by another 6. The
last of the eight is therefore served within 8 + 128 + 20 + 15 + 6 = 177
cycles. While it waits, ``rx_port`` holds up to four words beside the two
address words, and the receive FIFO holds FIFO_DEPTH more. Words arrive every
24 cycles, so at depth 4 the port can wait 8 x 24 = 192 cycles, 15 more than
the longest search.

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
9,228 cycles of a maximum frame with its gap that is 1.9 cycles. Because the
dispatcher restarts its estimate at each frame's end report, the difference
builds up over one frame and never over a train of frames. The launch crosses
with a spread of one port cycle, 1.5 core cycles. GUARD = 12 cycles covers both
with 8 cycles to spare.

Launch latency. The launch toggles within 3 core cycles of the dispatch point.
It is sampled by the first flop of the port-side synchronizer within one port
cycle and by the second on the next edge. The edge detector is combinational
from the second flop and its delayed copy, and the transmitter registers its
first dibit on the following edge, so the dibit leaves within 3 core cycles
plus 3 port cycles, 100 ns, of the point, or one port cycle later when the
first flop goes metastable. The transmitter is idle at the point, because the
frame before it ended with its gap at least GUARD less the clock difference
earlier. A launch that arrives before its first word is at the FIFO head is
held until the word is there. A TT launch toggles no earlier than the edge that
pushes its first word into the FIFO, and the word reaches the head one port
cycle after the launch, so the dibit leaves within 3 core plus 5 port cycles,
140 ns, even when either synchronizer goes metastable. The requirement is 7
core plus 5 port cycles, 193.3 ns. WIRE_LATENCY = 8 core cycles bounds the
launch-to-pin time in the dispatcher's arithmetic.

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
   * - delimiter, launch and frame-end toggles
     - 6 ns
     - inside the launch and stamp budgets above
   * - APB request, acknowledge and link bits
     - 10 ns
     - below the core period
   * - port-side reset into the core's ``link_up`` synchronizer
     - 10 ns
     - below the core period
   * - APB address, write data and read data
     - 20 ns
     - held stable for two destination cycles before the bit that qualifies
       them is seen
   * - raw resets to their synchronizers
     - 10 ns
     - asynchronous assertion, released through two flops, four on the port
       side
   * - scan link from a lockup latch to the next domain's first register
     - 15 ns
     - in shift the latch opens on the falling test-clock edge and the next
       register samples 20 ns later, less 1.2 ns of shift uncertainty and
       3.5 ns of insertion between the trees; in func the link is never
       selected, but the scan input's setup and hold arcs hold no condition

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

The die is fixed at 5,115.20 x 1,719.04 um (8.79 mm\ :sup:`2`, aspect 2.98),
with a core of 5,094.96 x 1,697.28 um, that is 11,076 sites by 624 rows.
Counting standard cells, each as its scan twin, and SRAMs, the synthesized
cells (1.135 mm\ :sup:`2`) and the ten SRAMs (2.845 mm\ :sup:`2`, 284,538
um\ :sup:`2` each) fill 46.0% of it. The floorplan script reports the figure
for each synthesis.

The ten SRAMs stand in one row along the north edge, each turned a quarter
from R0, so that it is 416.54 um wide and 683.1 um tall. Their top edges lie
30.7 um below the core's north edge, 0.8 um above a multiple of 6.9 um, and
the strip above them holds the port 1 tie cells. The SRAMs form five mirrored
pairs. The west SRAM of a pair is in R90 and the east one in MXR90, so the
port 0 data pins of both (``din0``, ``dout0``, ``wmask0`` and ``addr0[1:0]``
on met4) face each other across the pair's data channel, and their address
and control pins (``addr0[8:2]``, ``csb0``, ``web0`` and ``clk0`` on met3)
face south, toward the logic. Port 1 faces the gaps between pairs and the
north strip, apart from ``addr1[8:7]``, which lie high up in the data channel.
The buffer SRAMs stand in bank order in the three western pairs, and the
flow tables' four at the east end: the configuration pair (``u_cfg_ram_lo``,
``u_cfg_ram_hi``), then the schedule and state pair (``u_sched_ram``,
``u_state_ram``). The policer reads the configuration and the schedule in the
same search, so the two pairs stand side by side; with the configuration
pair at the west end the policer spread over the die's width and its paths
from the configuration SRAM crossed it.

.. list-table:: Widths across the SRAM row
   :header-rows: 1

   * - Opening
     - Count
     - Width (um)
   * - End (host logic west, APB bridge east)
     - 2
     - 153.36
   * - Data channel
     - 5
     - 100.28
   * - Gap between pairs
     - 4
     - 30.36
   * - SRAMs
     - 10
     - 416.54

The widths follow from the nets that leave the row through each opening,
counted on the placed database by ``flow/row_crossings.tcl`` against the
vertical tracks there (met2 at 0.46 um and met4 at 0.92 um, less three met4
tracks for each supply strap). A data channel carries the 64 write data and
mask nets of its pair and the 64 outputs of the read registers, which stand
beside their ``dout0`` pins because ``dout0`` may drive only 27.56 fF. At
100 um that is under half of its tracks for a buffer pair. A gap carries only the port 1 ties,
and the ends carry the host and APB pins with their logic.

.. list-table:: Nets down the openings of the SRAM row at placement (r16b)
   :header-rows: 1

   * - Opening, west to east
     - Width (um)
     - Nets
     - Tracks
     - Use
   * - West end
     - 153.2
     - 77
     - 466
     - 17%
   * - Data channel, configuration pair
     - 100.3
     - 130
     - 306
     - 43%
   * - Data channels, buffer pairs
     - 100.3
     - 133, 100, 74
     - 306
     - 24 to 44%
   * - Data channel, schedule and state pair
     - 100.3
     - 207
     - 306
     - 68%
   * - Gaps between pairs
     - 30.4
     - 18 to 24
     - 93
     - 19 to 26%
   * - East end
     - 153.5
     - 34
     - 466
     - 7%

Tracks are met2 and met4 across the opening less those under the met4
straps. The table SRAMs' channels carry more than the buffer ones, since the
policer, the walker and the registers reach them from across the die.

The logic lies under the row, 983.5 um tall across the whole width. The port
slices stand west to east under their RMII pins along the south edge. Hard
blockages keep the placer out of the gaps between pairs and out of each data
channel but for a 20 um strip along either SRAM, where the read registers
stand. Any other cell in the row's band would join its neighbours straight
across an SRAM, where global routing has no capacity. The placer spreads the logic at a target density of 0.31,
the standard-cell area at the floorplan (1.231 mm\ :sup:`2` with the tap
cells) over the core less the SRAMs (5.802 mm\ :sup:`2`), plus 0.10.

Host pins are on the north edge west of the row, and APB pins with
``clk_apb`` and ``rst_apb_n`` east of it, 1 um apart to fit the ends.
``clk_core`` and ``rst_core_n`` are on the north edge over the middle data
channel. Test ports are on the west edge. ``clk_port`` and ``rst_port_n``
enter in the middle of the south edge.

Candidates. Two arrangements put every SRAM against the north edge: two rows
(four table SRAMs above six buffer SRAMs, all in R0) and the one row above.
In their first global routes the placer, which does not treat an SRAM as an
obstacle, put connected cells on both sides of the rows, in the channels and
in the read-register strips, and global routing joined them straight across
the SRAMs: after 15 extra iterations two rows kept 3,019 units of overflow
and one row 6,030 (runs r16a and r16b). With the span between its rows
closed, the two-row arrangement overflowed by 16,752 units at its fifth
iteration. The one-row arrangement with the hard blockages, the read
registers moved beside ``dout0`` and the row's band kept clear routed
globally without overflow, and a clean flow run (r18) confirmed it, with
setup met after the tree. It is the layout's floorplan since r19. The first
two layouts (r15, r17) stood on a 40% floorplan of 10.11 mm\ :sup:`2`,
over the specification's die area.

Power
-----

The grid has met1 rails, met4 straps kept off the SRAMs, and met5 straps across
the whole width that also feed the SRAMs' power pins. The met5 straps are the
block's supply pins and continue the chip's met5 grid. The supply is taken at
their west and east ends only. With ten SRAMs at 8 mW and at least 100 mW
of logic (the clock nets alone take about 38 mW at full activity), the block
draws about 180 mW, 100 mA at 1.8 V. Its drops add to the chip grid's, so
the block keeps within 2% of the supply (36 mV) and leaves 1% of the 3% to
the chip grid. A strap of length *l* and width *w* fed at both ends with a
uniform load *I* drops *I R* / 8 at its middle, with *R* = 0.0285 ohm per
square x *l* / *w* on met5. With *N* straps a net over the full length of
5,095 um, 36 mV needs *N w* of at least 50 um. The straps are 10 um wide at
a pitch of 100 um, 17 a net over the core's height, so *N w* = 170 um and
the even load drops about 11 mV. Straps of 3.2 um (*N w* = 54 um) met the
even load but not the drop measured with the current where it is drawn,
2.60% on VSS, since the SRAMs' current enters only the straps that reach
each macro. On the 10 um straps the sign-off's static drop of r41's routed
layout is 1.07% on VDD and 1.64% on VSS at 187.9 mW, both worst at
``u_buf_ram4``.

Each SRAM's ring has met4 sides along two opposite edges and met3 sides
along the other two, and only a met5 strap lying on a met4 side can reach it.
Turned a quarter, the met4 sides run east to west along the SRAM's bottom and
top edges, 1.74 um wide, with the VSS and VDD sides 3.4 um apart at each edge.
Two straps of the other net cannot stand that close, so two more 3.2 um
straps cross the whole width, one on the bottom VDD side and one on the top
VSS side of the row. Each ring is thus fed on one side and carries the
current round through its own sides. The power script stops if a pitch-100
strap comes within the met5 spacing of them. Between the SRAMs the two
straps also meet the met4 straps of the data channels and gaps. The sign-off's drop analysis judges this
arrangement with each SRAM's current taken from one strap a net.

Clock trees
-----------

``clk_core`` reaches sinks up to 3.9 mm from its pin, and at ss_100C_1v60
each cell stage costs 0.4 to 0.9 ns whatever its load, so the tree is built
by the flow's own script with few stages and the same number for every sink.
Every clock gate is an ``sdlclkp_4`` and is cloned for each group of up to six
of its registers within 60 um. Free registers get a ``clkbuf_4`` for each such
group, so every register is one cell under a leaf, gated or not. At
tt_025C_1v80 an ``sdlclkp_4`` or ``clkbuf_4`` reaches the clock-pin slew limit
of 150 ps at about 45 fF, and the groups are sized to keep the placement
estimate near 37 fF, since routed leaf nets carry about a quarter more. Leaves
form clusters of up to ten within 300 um, each under a ``clkbuf_16``, and a
row ``clkbuf_16`` on the middle line of each slice drives a band of up to
eight clusters; the clusters in the SRAM channels get a row of their own.
Above the rows, four ``clkinv_16`` in series form an H-tree. The pin lies
over the middle data channel of the SRAM row, and the inverter at the pin
drives that channel down to one for each half of the die in the middle of the
logic, which drives two at the half's quarter point, one for each pair of
slices, which drive one in the middle of each slice. No trunk net is much
over 1,300 um, and every register is seven cells from the pin. A lone sink,
mostly an SRAM clock pin, gets two
``clkbuf_1`` in series, which brings the SRAMs level with the registers beside
them. No clock net has a non-default rule, since the global router repeats its
extra iterations for each such rule while overflow stands, and clock nets are
routed on met3 and met4. The insertion budget is 3.0 ns at ss, 1.9 ns at tt
and 1.4 ns at ff, with skew within 0.6 ns.

The enable of a cloned gate reaches its copies through ``buf_4`` buffers
placed among them, one for each group of up to eight copies within 200 um, and
one over the groups where there are several. The enables are driven by small
gates (mostly ``nor2_1`` and ``nand2_1``), and shared unbuffered by up to 19
copies an enable net was too slow for the gate's setup check. Every copy takes
its scan enable from the nearest leaf of the scan-enable tree. The tree step
then runs ``repair_design`` before timing repair.

``clk_port`` enters in the middle of the south edge and serves the eight port
slices of the south band. Its gates are cloned and its free registers grouped
exactly as for ``clk_core``. Two roots stand at the pin, one for each half of
the band, and each drives a half buffer in the middle of its four slices. The
half buffer drives a tap in the middle of each slice, 0.5 and 1.5 slices to
either side, so the two halves see the same wire. A slice gets one tap for
every six clusters of up to 12 leaves within 300 um, and its clusters are
shared evenly between its taps,
and every register is five cells from the pin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Budget at ss (ns)
   * - port and root
     - ``clkbuf_16``
     - 0.6
   * - half buffer
     - ``clkbuf_16``
     - 0.7
   * - slice tap
     - ``clkbuf_16``
     - 0.7
   * - cluster
     - ``clkbuf_16``
     - 0.6
   * - leaf
     - ``sdlclkp_4`` or ``clkbuf_4``
     - 0.4
   * - total, placement estimate
     -
     - 3.0
   * - routed wire
     -
     - 0.5

Routed met3 and met4 wire made the ``clk_core`` tree 0.5 ns later than its
placement estimate, which the last row allows for against the insertion limit
of 3.5 ns at ss. Every ``clk_port`` sink must arrive within a window of 0.6 ns
at each corner, and the 56 RMII registers within 0.2 ns of their mean.
``clk_apb`` stays in the north-east corner and is built by the tree builder,
behind a delay of three cells at its pin (``clkdlybuf4s50_1`` and two
``clkbuf_4``). In shift the test clock drives all three trees, and without
the delay the short ``clk_apb`` tree came about 1.5 ns before ``clk_port`` at
ss.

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
through a buffer tree grouped by place: ``buf_4`` leaves of up to 12 pins
within 80 um, ``buf_8`` buffers over up to 16 leaves within 400 um, and
``buf_16`` levels of up to four above them, with repeaters on branches over
500 um. Shift hold is repaired
with the shift constraints loaded, after the functional repair.
