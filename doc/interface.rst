Interface
=========

washboard-tts is seen from outside through eight RMII ports on the south edge,
two 32-bit host streams and an APB3 slave on the north edge, and the test
ports on the west edge. This document gives what is seen at those ports and in
the registers and tables, fully enough to write a testbench from. The sizes and
margins quoted here are derived in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 75 MHz (13.333 ns), from the chip PLL.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asserted asynchronously.
   * - ``clk_port``
     - in
     - RMII reference clock, 50 MHz (20 ns), asynchronous to ``clk_core``.
   * - ``rst_port_n``
     - in
     - Port reset, active low, asserted asynchronously.
   * - ``clk_apb``
     - in
     - APB clock, 40 MHz (25 ns), asynchronous to both.
   * - ``rst_apb_n``
     - in
     - APB reset, active low, asserted asynchronously.
   * - ``test_mode``
     - in
     - 1 in scan test. Bypasses the reset synchronizers. 0 in functional use.
   * - ``scan_en``
     - in
     - 1 during scan shift. 0 in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains. ``scan_out`` is 0 until the chains are stitched.

Every reset is released through a two-flop synchronizer in its own clock. The
synchronized reset rises at the second rising edge of the domain's clock after
the reset input rises, so the domain first acts at the third.

RMII ports
----------

Port *i* uses ``rmii_rxd[2i+1:2i]``, ``rmii_crs_dv[i]``, ``rmii_rx_er[i]``,
``rmii_txd[2i+1:2i]`` and ``rmii_tx_en[i]``. All are sampled or driven on the
rising edge of ``clk_port``. Bits go out and come in least significant dibit
first, and bytes in wire order.

Receive. ``rmii_crs_dv`` is taken as data valid for the whole frame, preamble
included. A frame is a run of preamble dibits (01), the start-of-frame
delimiter (dibit 11 after at least one 01), then the frame bytes up to and
including the FCS. The frame ends when ``rmii_crs_dv`` falls. The receiver
checks the CRC-32 and drops the FCS. A frame is in error, and is counted and
discarded, when any of the following holds:

- the CRC-32 residue is wrong,
- ``rmii_rx_er`` was high in any dibit after the delimiter,
- it ends on a dibit that does not complete a byte,
- it is shorter than 64 or longer than 1518 bytes, FCS included,
- the receive FIFO was full while the frame arrived.

The arrival stamp of a frame is the value of the local count while the last
dibit of its start-of-frame delimiter is on the pins, in the port cycle before
the ``clk_port`` edge that samples it. A PCF's residence runs from this
instant to its delimiter on the egress pins (see Forwarding). The stamp's
error is at most 2 core cycles plus one port cycle, 46.7 ns.

Transmit. A frame on ``rmii_txd`` is 7 bytes of 0x55, one byte of 0xD5, the
stored frame bytes and a freshly computed FCS, with ``rmii_tx_en`` high from
the first preamble dibit to the last FCS dibit. At least 12 byte times (48
port cycles) of idle separate two frames. A frame starts only on a launch from
its dispatcher. A time-triggered frame's first preamble dibit leaves within
7 core cycles plus 5 port cycles (193.3 ns) of its dispatch point.

Host streams
------------

Both streams are on ``clk_core``. A word moves when ``valid`` and ``ready`` are
both high at a rising edge. A sender holds ``valid`` and the word until it
moves. The first byte of a frame is in bits 7:0 of its first data word. On
the last word of a frame (``last`` high), ``keep`` gives the valid bytes, which
start at bit 0 (``4'b0001``, ``4'b0011``, ``4'b0111`` or ``4'b1111``). On other
words ``keep`` is ``4'b1111`` and is not checked.

Into the core (``host_rx_*``). Each frame is a header word followed by the
frame bytes from the destination address to the end of the payload, without
FCS.

.. list-table:: host_rx header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - start code 0xA5
   * - 23:19
     - 0
   * - 18:16
     - class (0 BE, 1 RC low, 2 RC high, 4 PCF)
   * - 15:8
     - 0
   * - 7:0
     - egress mask, bit *i* for port *i*

``host_rx_ready`` is registered. It is low during a core reset, while the
tables are swept after it, and while the switch is disabled. A host frame
whose words stop when the switch is disabled is finished once the switch is
enabled again. The arrival stamp of a host frame, from which a PCF's permanence point
and transparent clock count, is the local count in the cycle after its header
word moves, or later while the core is still committing or dropping the
previous frame. A host frame is
dropped and counted when the start code is wrong, the class is TT or unused,
the mask is 0, the frame is shorter than 60 or longer than 1514 bytes, or no
cell is free for it. After a core reset the first word is taken as a header
if it is a valid one. Otherwise, and after any header that is not valid, words
are discarded up to and including the next ``host_rx_last``.

Out of the core (``host_tx_*``). Frames whose egress mask has bit 8 set are
sent to the host with two header words ahead of the frame bytes.

.. list-table:: host_tx header words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - start code 0x5A
   * - 0
     - 23:21
     - class
   * - 0
     - 20:17
     - ingress port, 0 to 7
   * - 0
     - 16:11
     - 0
   * - 0
     - 10:0
     - frame length in bytes, without FCS
   * - 1
     - 31:0
     - arrival stamp on the local count

When ``host_tx_ready`` stays low for the number of cycles in HOST_STALL (not
0), the frames still queued for the host are released and counted. While it
stays low, the release repeats every HOST_STALL cycles and takes the frames
queued since the last one. The frame already being presented stays on the
stream until it moves.

``host_irq`` is registered and high while any bit of IRQ_STATUS is set whose
bit in IRQ_ENABLE is set.

APB3 slave
----------

``apb_*`` follows APB3 on ``clk_apb``. Addresses are byte addresses and only
word accesses exist, so ``apb_paddr[1:0]`` is ignored. An access takes at
least 7 ``clk_apb`` cycles in its access phase, since it is carried into the
core clock and back. One answered with an error because the core is in reset
takes 2. ``apb_pslverr`` is high with ``apb_pready`` when:

- the address is not mapped,
- the core is in reset, and then the access has no effect,
- the high word of a flow entry is written without a staged low word.

An access to a table waits while the tables are swept after a core reset, and
while the datapath uses the same memory in that cycle. An access to a counter
waits up to 73 core cycles for the counter's turn at the shared adder. Other
registers do not wait, and an access to one takes at most 9 ``clk_apb``
cycles in its access phase, or 8 when an idle cycle precedes its setup phase.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
   * - 0x0000 to 0x03FF
     - registers
   * - 0x4000 to 0x4FFF
     - flow configuration, 512 entries of two words
   * - 0x5000 to 0x57FF
     - schedule, two halves of 256 words
   * - 0x6000 to 0x67FF
     - flow state, 512 words

Registers
---------

Fields not named read 0 and ignore writes. RW fields reset to the value given.
An offset in 0x000 to 0x3FF that names no register is not mapped.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x57A5_0001
   * - 0x004
     - CONTROL
     - RW
     - [0] switch enable (0), [1] schedule enable (0)
   * - 0x008
     - PORT_ENABLE
     - RW
     - [7:0] port enable (0x00)
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - [7:0] port blocked by the guardian, [15:8] frame cut by a port
       reset, [16] host frame dropped, [17] host queue released,
       [18] frame not queued for a full egress queue
   * - 0x010
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS (0)
   * - 0x014
     - BLOCKED
     - RO, W1C
     - [7:0] port blocked. Writing 1 unblocks the port and clears its
       violation count.
   * - 0x018
     - GUARD_THRESHOLD
     - RW
     - [3:0] violations that block a port (4). 0 never blocks. A port is
       blocked at the violation that brings its count to the threshold or
       above, so a lower threshold blocks nothing by itself.
   * - 0x01C
     - CT_MARKER
     - RW
     - [31:0] critical-traffic marker (0x0300_0000), compared with the
       first four bytes of the destination address, first byte in [31:24]
   * - 0x020
     - CYCLE_LEN
     - RW
     - [19:0] cluster-cycle length in core cycles (75,000)
   * - 0x024
     - OFFSET_STEP
     - RW
     - [15:0] signed step of the synchronized time in core cycles (0). A
       write moves the start of the cluster cycle after the next one, so the
       step is taken at the second boundary after the write. A second write
       before the next boundary replaces the first. Reads return the last
       value written.
   * - 0x028
     - SCHEDULE
     - RW
     - [0] active half (RO), [8] requested half (0), taken at the second
       cluster-cycle boundary after the write
   * - 0x02C
     - DISPATCH_COUNT
     - RW
     - [7:0] dispatch entries in half 0, [15:8] in half 1, 0 to 128 (0)
   * - 0x030
     - RC_TOLERANCE
     - RW
     - [15:0] tolerance of the RC gap check in core cycles (32)
   * - 0x034
     - WINDOW_WIDEN
     - RW
     - [7:0] cycles added on both sides of each acceptance window (4). A
       widened window reaches into the next cluster cycle but not back into
       the one before.
   * - 0x038
     - BUFFER
     - RW
     - [7:0] cells reserved for PCF, TT and RC (32), [15:8] quota of BE and
       host-bound cells (160), [23:16] free cells (RO)
   * - 0x03C
     - HOST_STALL
     - RW
     - [15:0] cycles of ``host_tx_ready`` low before the host queue is
       released, 0 never (0)
   * - 0x040
     - PCF_DELAY
     - RW
     - [23:0] maximum transmission delay of a PCF in core cycles (7,500)
   * - 0x044
     - LOCAL_TIME
     - RO
     - local count, 0 in reset and 1 after the first ``clk_core`` edge at
       which the core acts
   * - 0x048
     - SYNC_TIME
     - RO
     - synchronized time
   * - 0x04C
     - CYCLE_START
     - RO
     - local count at the start of the current cluster cycle
   * - 0x050
     - LINK
     - RO
     - [0] port crossings out of reset
   * - 0x080 + 4p
     - BE_MASK p
     - RW
     - [8:0] egress mask for BE frames from port p, bit 8 the host (0)
   * - 0x100 + 32p
     - counters of port p
     - RW
     - +0x00 frames received, +0x04 receive errors, +0x08 frames dropped,
       +0x0C frames cut, +0x10 frames sent, +0x14 frames released unsent,
       +0x18 TT frames too long for their slot, +0x1C policing violations
   * - 0x200
     - host counters
     - RW
     - +0x00 host frames received, +0x04 host frames dropped, +0x08 frames
       sent to the host, +0x0C frames released from the host queue,
       +0x10 frames not queued for a full egress queue

Counters are 32 bits, saturate at all ones and are set to 0 by any write.
A read returns every event counted up to the read.

A port counts a frame as received when it commits it, that is when the frame
has arrived whole without error, passed the policer at its header and found
every cell it needs. A committed frame whose destination queues are all full
counts as received and as dropped. A frame dropped at its header (no
destination, a violation, a disabled or blocked port) or for want of a cell
counts as dropped, even if it is also in error. A frame that the policer
rejects at its header also counts as a violation, and an RC frame rejected
again at its commit counts as received and as a violation, as does a TT frame
whose entry is no longer a valid TT entry when it is committed. A frame counts as
sent at its launch, so a frame cut on the wire counts as sent and as cut. A
TT frame too long for its slot counts as released unsent and as too long. A
TT frame replaced by a newer one of its flow is counted nowhere.

Flow configuration
------------------

Entry *n* (0 to 511) is at 0x4000 + 8\ *n* (low word) and 0x4004 + 8\ *n*
(high word). A write of the low word only stages it. A write of the high word
writes both words into the table in one cycle, the low word from the stage,
and empties the stage. A high-word write with an empty stage ends with
``apb_pslverr`` and changes nothing. The stage is emptied by either a core or
an APB reset. Reads return the table.

.. list-table:: low word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - tag, the full 16-bit flow identifier
   * - 18:16
     - class (1 RC low, 2 RC high, 3 TT, 4 PCF)
   * - 19
     - valid
   * - 28:20
     - egress mask, bit 8 the host (for TT bits 7:0 give the ports and bit 8
       is ignored)

.. list-table:: high word
   :header-rows: 1

   * - Class
     - Bits
     - Field
   * - RC
     - 23:0
     - minimum gap in core cycles
   * - TT
     - 5:0
     - first acceptance window, 0 to 63
   * - TT
     - 9:6
     - window count minus 1

A frame is critical when the first four bytes of its destination address equal
CT_MARKER. Its flow identifier is the last two bytes of that address, fifth
byte high. Entry *n* serves identifier *f* when *n* is the low 9 bits of *f*
and the entry is valid with tag *f*. Two flows whose identifiers share the low
9 bits cannot both be configured. A critical frame with no entry that serves it
is dropped and counted as a violation. A frame that is not critical is BE and
goes to BE_MASK of its ingress port.

Schedule
--------

Half *h* is at 0x5000 + 0x400\ *h*. Times in the schedule are offsets from the
start of the cluster cycle in core cycles, 20 bits, below CYCLE_LEN. Every
word keeps and reads back all 32 bits written, and bits 31:20 of a window word
are not used.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 127
     - acceptance window *w* at words 2\ *w* (open, [19:0]) and 2\ *w* + 1
       (close, [19:0])
   * - 128 to 255
     - dispatch entries in ascending time: [19:0] time, [28:20] flow entry,
       [31:29] port

A window whose close is below its open spans the cluster-cycle boundary. Only
the first DISPATCH_COUNT entries of a half are used. The active half changes at
the second cluster-cycle boundary after SCHEDULE[8] is written, since the
points of the next cycle are placed during the current one. The host writes
the other half, then requests it, and leaves the old half alone for two
cluster cycles. CYCLE_LEN must be at least 16,384 cycles for a port with no
dispatch points to send frames of every size.

Flow state
----------

The flow state of entry *n* is at 0x6000 + 4\ *n*. It is cleared in the 512
cycles after a core reset. The host reads it and can write it, for example to
clear it when a flow is changed. A write meets the datapath in an order that is
free. A high-word write that makes an entry a valid TT entry, or makes a valid
TT entry invalid or of another class, also writes 0 to the entry's flow state,
and the cells of a TT frame buffered there are given back. The cells of a
frame therefore come back in either order of the entry write and the state
write.

.. list-table::
   :header-rows: 1

   * - Class
     - Bits
     - Field
   * - RC
     - 31
     - valid
   * - RC
     - 30:0
     - low 31 bits of the last accepted arrival stamp
   * - TT
     - 31
     - a frame is buffered
   * - TT
     - 30:23
     - pending egress mask
   * - TT
     - 22:15
     - first cell of the buffered frame
   * - TT
     - 14:4
     - length of the buffered frame in bytes
   * - TT
     - 3:0
     - next window to try

Forwarding
----------

Every frame is received whole before it is forwarded, and leaves with a new
FCS. Frames keep their order within one class from one ingress to one egress.

PCF. A PCF is accepted on any arrival. It waits in its egress queue until its
permanence point, its arrival stamp plus PCF_DELAY less the transparent clock
it carries, and then goes first. Its transparent clock (bytes 34 to 41 of the
frame, big-endian, in units of 2\ :sup:`-16` ns) leaves increased by the
residence time from its arrival stamp to its own start-of-frame delimiter on
the egress port, at 873,813 units per core cycle. The host copy is not
changed.

TT. A TT frame is accepted when its arrival stamp lies in one of its flow's
windows, widened by WINDOW_WIDEN on each side, as placed on the cluster cycle
that contains the stamp or on the cycle before it. Widening therefore reaches
past the end of a cycle but not back past its start, and a frame slightly
early for a window at the start of a cycle is rejected as a violation. The
search visits each of the flow's windows once, from the flow state's next
window to the last and on from the first. A hit sets the next window to the
one after it, or to 0 after the last. While the schedule is disabled, windows
are counted from the frozen CYCLE_START.

The frame is kept in the flow state, not in a queue. The dispatcher of each
port in its mask reads the flow's record PREFETCH_LEAD (64 cycles) before each
dispatch point of the flow on that port, and sends the frame at the first
point whose read comes after the frame's commit. With no other commit
waiting, the commit starts 14 or 15 cycles after ``rmii_crs_dv`` falls at the
frame's end, so a frame that ends 78 cycles or more before a point goes at
that point, and one that ends 76 cycles or fewer before it goes at the next.
No dispatch point is placed while the schedule is disabled, so an accepted
frame then waits for a point that its port already holds or that is placed
once the schedule is enabled. A newer TT frame of the same flow replaces it
for every port that has not yet started it. A frame that would not end, with
its gap and a guard band of 12 cycles, before the port's following dispatch
point is released and counted as too long, not sent.

RC. An RC frame is accepted when its flow's state is not valid, or when its
stamp is at least the last accepted stamp plus the minimum gap less
RC_TOLERANCE. The check is made at the header and again when the frame is
committed. A background scan clears from the flow state any RC stamp older
than 2\ :sup:`24` cycles, so a flow that pauses for any time is accepted on its
return. After the sweep the scan visits entry *k* first 4,096 x (*k* + 1)
cycles later, and then every 2,097,152 cycles (28 ms).

BE. BE frames go to BE_MASK of their ingress port.

Each egress port serves, in order: a PCF whose permanence point has passed,
then a TT frame at its dispatch point, then RC high, RC low and BE. A frame
other than TT starts only if it ends, with its gap and the guard band, before
the port's next dispatch point. Where no dispatch point is known, the schedule
walker's horizon for that port stands in for it.

Buffer and drops
----------------

The buffer holds 192 cells of 64 bytes. A frame takes one cell per 64 bytes.
BE frames and frames whose mask includes the host take cells only while fewer
than the quota of such cells are in use and more than the reserve are free. A
frame is dropped and counted on the ingress port when it finds no cell, or
when its destination queues are all full. The queue limits are 2 PCF, 4 RC
high, 4 RC low and 8 BE frames per egress port, and 16 frames for the host.
A frame for a full queue is not queued there and is counted once.

A frame whose first word reaches the core side of the receive FIFO while its
port is disabled in PORT_ENABLE or blocked by the guardian, while the switch
is disabled, or while the flow state is swept after a core reset is dropped
and counted as dropped. A blocked port still sends.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB and the datapath on one table memory in one cycle
     - The datapath goes first and ``apb_pready`` waits.
   * - Two dispatchers on one TT flow state
     - Each clears its own pending bit in its own read-modify-write. Their
       order is free, and the outcome does not depend on it.
   * - A flow-entry write and a commit of a frame of that entry
     - A commit made after the write is judged by the new entry. A TT frame
       whose entry is no longer a valid TT entry is released, and an RC frame
       whose entry has become a valid TT entry is rejected. A TT frame
       committed before the write is given back by the write.
   * - A TT commit and a dispatcher on one TT flow state
     - Whichever comes first is done whole. A dispatcher that cleared its bit
       first sends the older frame. A commit that came first releases the older
       frame for every port still pending, and the dispatcher sends the newer.
   * - A PCF whose permanence point has passed and a TT dispatch point at once
     - The PCF goes only if it ends before the dispatch point, with gap and
       guard band. Otherwise the TT frame goes and the PCF waits.
   * - A launch during a frame or its gap
     - The transmitter keeps one pending launch and starts when the gap ends.
   * - A host frame and a port frame for one egress queue
     - Queued in commit order. The order between two frames that end in the
       same cycle is free.
   * - Two RC frames of one flow on two ports
     - The second to commit is checked against the first's stamp, and is
       rejected when too close.
   * - A transfer during a reset
     - No transfer is accepted while the logic behind the port is in reset.
       See Resets.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Every core register, queue and counter is cleared, so every buffered
       frame is lost. The receive and transmit FIFOs and their toggle
       synchronizers are reset at both ends, and the transmitters stop at
       once. Frames it cuts are not counted, but what is left of a frame
       still arriving after the release is: on a port as dropped, or as a
       receive error once the switch and the port are enabled again, and
       from the host as a host frame dropped. ``host_rx_ready`` and
       ``host_tx_valid`` are low. APB accesses to registers and tables end
       with ``apb_pslverr`` and have no effect. After release, the flow
       state is cleared over 512 cycles, while the ports and table accesses
       wait. The flow configuration and the schedule keep their contents. A
       staged flow-entry low word is lost.
   * - ``rst_port_n``
     - The receivers, transmitters, FIFOs and toggle synchronizers of all
       eight ports are reset at both ends. A frame being received is cut and
       its cells released. A frame being sent is cut on the wire. Frames
       queued for the ports are released and counted, and each TT frame is
       released at its dispatch point while the port side is in reset.
       IRQ_STATUS records each cut frame. A frame being received counts as
       cut once its first word has reached the core side of the receive
       FIFO, about 48 port cycles after its delimiter. A frame reset before
       that is lost in the port. What is left of it, if it is still arriving
       after the release, counts as a receive error, or as dropped while the
       port or the switch is disabled. Nothing restarts until
       both ends have left reset. The core, the host streams and APB go on.
   * - ``rst_apb_n``
     - The APB slave is reset, and the core closes its end of the
       handshake until an access that it had taken is finished. That access
       completes in the core and its answer is dropped. A staged flow-entry
       low word is lost. An access set up after the reset waits until the
       handshake has opened again, up to 30 ``clk_apb`` cycles in its access
       phase, and then behaves normally.
