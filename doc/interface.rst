ARAD-CQ interface
=================

ARAD-CQ scores each batch of 16 queries against 2,048 centroids by INT8 inner
product, keeps the eight best centroids of every query, and emits one
descriptor for every inverted list that any query of the batch probes. This
document gives what is seen at the ports and registers of the top level,
``arad_cq``, and of its hardened partition, ``cq_partition``. The design
itself is described in the ARAD-CQ plan.

Numbers are decimal unless written as ``0x``. Bit ranges are written high to
low, and a multi-byte field is little-endian: byte ``i`` of a field sits at
bits ``[8i+7:8i]``. ``ROWS`` is the number of query rows of the dot-product
array (package ``cq_pkg``, shipped value 2). A pass scores ``ROWS`` queries
against every centroid, and a batch takes ``PASSES = ceil(16 / ROWS)``
passes.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 1.1 GHz (909 ps) in function mode, 100 MHz in shift.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Synchronized inside.
   * - ``reg_clk``
     - in
     - 
     - Register-port clock, 200 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - async
     - Register-port reset, active low. Synchronized inside.
   * - ``s_axis_tdata[255:0]``
     - in
     - ``clk``
     - Ingress beat, 32 bytes.
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - ``clk``
     - Beat taken when ``tvalid`` and ``tready`` are both high on a rising edge.
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - Last beat of a packet.
   * - ``s_axis_tuser[17:0]``
     - in
     - ``clk``
     - On the first beat of a packet: ``[1:0]`` packet kind, ``[17:2]`` batch tag. Ignored on other beats.
   * - ``desc_data[95:0]``
     - out
     - ``clk``
     - Descriptor, see below.
   * - ``desc_valid``
     - out
     - ``clk``
     - Descriptor valid.
   * - ``desc_ready``
     - in
     - ``clk``
     - Descriptor taken when ``desc_valid`` and ``desc_ready`` are both high.
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Register request, four-phase level.
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read. Held with ``reg_req``.
   * - ``reg_addr[7:0]``
     - in
     - ``reg_clk``
     - Register word address. Held with ``reg_req``.
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data. Held with ``reg_req``.
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - Acknowledge, four-phase level.
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Held at 0 in function mode.
   * - ``scan_in[16:0]``
     - in
     - 
     - Scan chain inputs. Chains 0 to 15 are clocked by ``clk``, chain 16 by ``reg_clk``.
   * - ``scan_out[16:0]``
     - out
     - 
     - Scan chain outputs.

Every AXI4-Stream rule applies at the ingress and descriptor ports: once
``tvalid`` (``desc_valid``) is high it stays high, with the same data, until
the beat (descriptor) is taken, and a ready may wait for valid.

Ingress packets
---------------

A packet is a run of beats ending with ``s_axis_tlast``. The kind in
``s_axis_tuser[1:0]`` of its first beat decides its length and use.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Kind
     - Packet
     - Beats
     - Beat ``i`` holds
   * - 0
     - centroid table
     - 4,096
     - Dimensions ``32h`` to ``32h+31`` of centroid ``c``, with ``c = i >> 1`` and ``h = i & 1``. Dimension ``32h+k`` is signed byte ``k``.
   * - 1
     - descriptor table
     - 512
     - Four 64-bit lanes. Lane ``l`` (bits ``[64l+63:64l]``) carries the 39-bit descriptor of list ``4i+l`` in its low bits. Bits ``[64l+63:64l+39]`` are ignored.
   * - 2
     - query batch
     - 32
     - Dimensions ``32h`` to ``32h+31`` of query ``q``, with ``q = i >> 1`` and ``h = i & 1``. The batch tag is ``s_axis_tuser[17:2]`` of beat 0.
   * - 3
     - reserved
     - any
     - Nothing. The packet is dropped as unknown.

List ``n`` is the inverted list of centroid ``n``, so list ids and centroid
ids are the same 11-bit numbers. A query probes the eight lists whose
centroids give it the largest inner product
``sum(query[d] * centroid[d], d = 0..63)`` of signed bytes. Of two centroids
with equal products, the lower centroid id ranks higher, so the eight probes
of a query are always exactly defined.

Beat rates
~~~~~~~~~~

The ingress takes a query beat every cycle, a centroid beat every second
cycle and a descriptor beat every fourth cycle. ``s_axis_tready`` is the only
throttle, so a source that is always valid sees these rates.

Dropped query packets make the one exception. Every query beat is written
into the free half of the query buffer as it arrives, because a short packet
is known only at its last beat, and the operand fetch of the next pass reads
that buffer only in cycles without a write. Once a fetch has waited 64
cycles, the ingress holds each query beat that it would write until the
fetch is complete, and ``s_axis_tready`` can then be low for up to
``2 * ROWS + 7`` cycles (11 at ``ROWS = 2``), once in a pass. A committed batch writes at most 32 beats in a row, so a
source of well-formed packets never meets the hold.

Packet order
~~~~~~~~~~~~

Packets are taken in order. A query batch is committed when its last beat is
taken, and batches are scored and walked in the order of commitment. A
dropped batch (see below) is never committed and counts nowhere. Batches
alternate between the two halves of the query buffer, half 0 first after a
core reset, and a half is free again once its batch has started its last
pass. A third batch waits at its first beat until the older of the two
halves is free.

A table packet (kind 0 or 1) waits at its first beat until every batch
committed before it has had its last descriptor taken. The beats that
follow the table, query batches too, wait behind it. A batch scored after a
table load uses the new table, and a batch committed before it uses the
old one.

A waiting packet is held in the ingress buffer, which takes up to three
beats before ``s_axis_tready`` falls. Those beats are used only when the
packet may go on.

Malformed packets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Outcome
     - Error bit
   * - Short packet (``tlast`` before the last beat of its kind)
     - A query batch is dropped and never scored. A table keeps every beat up to and including the one with ``tlast``, so it holds part of the new table and part of the old.
     - ``ERROR.short``
   * - Long packet (no ``tlast`` on the last beat of its kind)
     - A query batch is dropped. A table is written in full, and the beats after its last one are dropped up to and including the next ``tlast``.
     - ``ERROR.long``
   * - Unknown kind (3)
     - Every beat up to and including ``tlast`` is dropped.
     - ``ERROR.unknown``

Each malformed packet adds one to ``MALFORMED``. A dropped beat is still
taken (``s_axis_tready`` high) at the beat rate of a query batch, except
during the hold described under Beat rates. A dropped query batch leaves its
buffer half free.

Descriptors
-----------

One descriptor is emitted for every list that at least one query of a batch
probes, in ascending list id, and every descriptor of batch ``k`` comes
before any of batch ``k+1``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Content
   * - ``[38:0]``
     - ``descriptor``
     - The list's 39-bit entry of the descriptor table (base and length), as loaded.
   * - ``[49:39]``
     - ``list_id``
     - List id, 0 to 2,047.
   * - ``[65:50]``
     - ``query_mask``
     - Bit ``q`` set when query ``q`` of the batch probes this list.
   * - ``[81:66]``
     - ``batch_tag``
     - The batch tag from ``s_axis_tuser[17:2]``.
   * - ``[82]``
     - ``last``
     - 1 on the batch's last descriptor.
   * - ``[87:83]``
     - ``query_count``
     - Number of bits set in ``query_mask``, 1 to 16.
   * - ``[95:88]``
     - ``batch_number``
     - Count of batches committed since the core reset, modulo 256, starting at 0.

A batch emits at least 8 and at most 128 descriptors.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With batches committed ahead of time and ``desc_ready`` high, a batch takes
``2048 * PASSES`` cycles (16,384 at ``ROWS = 2``), and consecutive batches'
last descriptors are that far apart when their walks are equally long.
Dropped query packets that stream in after a batch's commit can delay its
first pass by up to 80 cycles, and no later pass.
From the cycle in which the last centroid word of a pass is read, the eight
probes of each of its queries leave the merge network within 21 cycles.

Back-pressure
~~~~~~~~~~~~~

``desc_ready`` may stay low for any time. The walk of batch ``k`` then
stops, the marking of batch ``k+1`` goes on into the other table, and the
first pass of batch ``k+2`` does not start until the walk of batch ``k`` has
ended. No descriptor and no probe is lost. A walk has ended once the
descriptor of its last list has been read from the descriptor table, when up
to three of its descriptors can still wait at the port.

Register port
-------------

A register access is a four-phase handshake on ``reg_clk``. The requester
sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``, holding all four until ``reg_ack`` rises. ``reg_ack`` stays high,
with ``reg_rdata`` valid after a read, until ``reg_req`` falls, and then
falls. A new request may rise once ``reg_ack`` is low. Every address is
acknowledged. An address with no register reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Register
     - Access
     - Content
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x43510001``. Revision 2: ``0x43510002``.
   * - ``0x01``
     - ``CONFIG``
     - RO
     - ``[3:0]`` ROWS, ``[7:4]`` partitions (4), ``[15:8]`` passes per batch, ``[31:16]`` 0.
   * - ``0x02``
     - ``STATUS``
     - RO
     - ``[0]`` a table packet waits, ``[1]`` a pass is running (the 2,048 cycles after a pass starts), ``[2]`` a walk is running (until it has ended, see Back-pressure), ``[3]`` and ``[4]`` query buffer halves 0 and 1 hold a committed batch that has not started its last pass, ``[5]`` ``desc_valid`` high with ``desc_ready`` low, ``[31:6]`` 0. Revision 2: ``[6]`` any ``ERROR`` bit set, ``[31:7]`` 0.
   * - ``0x03``
     - ``ERROR``
     - W1C
     - ``[0]`` short, ``[1]`` long, ``[2]`` unknown kind. Writing 1 clears a bit. ``[31:3]`` 0. Revision 2: ``CLEAR[1]`` also clears every bit.
   * - ``0x04``
     - ``BATCHES_IN``
     - RO
     - Batches committed.
   * - ``0x05``
     - ``BATCHES_OUT``
     - RO
     - Batches whose last descriptor was taken.
   * - ``0x06``
     - ``DESCRIPTORS``
     - RO
     - Descriptors taken.
   * - ``0x07``
     - ``MALFORMED``
     - RO
     - Malformed packets.
   * - ``0x08``
     - ``BATCH_CYCLES``
     - RO
     - Cycles between the last descriptors of the two most recent batches, 0 until two batches have ended.
   * - ``0x09``
     - ``SCRATCH``
     - RW
     - 32 bits of storage.
   * - ``0x0A``
     - ``CLEAR``
     - WO
     - Writing 1 to bit 0 clears registers ``0x04`` to ``0x08``. Reads 0. Revision 2: writing 1 to bit 1 clears every ``ERROR`` bit, and both bits may be written at once.

Every register resets to 0, except ``ID`` and ``CONFIG``. Counters are
32 bits wide and wrap. ``BATCH_CYCLES`` and the counters count a descriptor
when it is taken. ``BATCH_CYCLES`` saturates at
``0xFFFFFFFF``. A ``CLEAR`` sets it to 0 without restarting the
measurement, so the next batch to end reports its distance from the last
batch that ended before the clear. A batch that ends in the cycle of a
``CLEAR`` is not reported, but the next distance is counted from it.

Where two events meet on one register in one cycle, the outcome is fixed:

- A ``CLEAR`` write and a counted event in the same cycle leave the counter at 0. The event is not counted.
- A ``ERROR`` write of 1 to a bit and a new error of that kind in the same cycle leave the bit set.
- Revision 2: a ``CLEAR`` write with bit 1 set and a new error in the same cycle leave that error's bit set and clear the others. With bit 0 also set, the error is still not counted in ``MALFORMED``.

The core makes one register access per handshake, in a single ``clk``
cycle, so two accesses never meet. In particular a ``CLEAR`` write and an
``ERROR`` write never fall in the same cycle.

Revision 2
~~~~~~~~~~

The register map has two revisions, told apart by ``ID``. Release 1.4 and
the releases before it carry revision 1, which the block's base RTL builds.
Release 1.5 carries revision 2, made as a metal-only change of the top on
the base of release 1.4, so the ports, the partition and every other
register are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 42

   * - Revision
     - Releases
     - ``ID``
     - Change from the revision before
   * - 1
     - 1.4 and earlier (base)
     - ``0x43510001``
     - First revision.
   * - 2
     - 1.5 (metal-only change of the 1.4 base)
     - ``0x43510002``
     - ``STATUS[6]`` and ``CLEAR[1]``, marked "Revision 2" in the register table and the rules above.

For example, after a short packet, revision 2 reads ``ERROR`` as ``0x1``
and ``STATUS[6]`` as 1. A write of ``0x2`` to ``CLEAR`` then clears both
and the counters keep their values, while a write of ``0x3`` also sets the
counters to 0. A write of ``0x2`` to revision 1 changes nothing. A reset
acts on ``STATUS[6]`` as on ``ERROR``, so it reads 0 after a core reset and
keeps its value through a register-port reset.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, so a
reset's effect starts and ends a few cycles after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 32 ``clk`` cycles, which also covers 5 ``reg_clk`` cycles
     - Every pass, queued batch, probe, walk and descriptor; the mask tables' flags; the registers and counters; a table load in progress. The contents of the centroid and descriptor tables are kept, except that a table load cut by the reset leaves the table partly written. ``batch_number`` restarts at 0.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles, which also covers 40 ``clk`` cycles
     - The register-port front end: ``reg_ack`` and ``reg_rdata`` go to 0 and a pending access is abandoned. Scoring, walking and every register are unaffected.

Counting the first rising ``clk`` edge after ``rst_n`` falls as edge 1,
the core reset takes effect at edge 3, and ``s_axis_tready`` and
``desc_valid`` are 0 when sampled at edge 5 and after. Beats taken at
edges 1 to 4 are lost with the rest of the ingress buffer. The
register-port reset takes effect at the third ``reg_clk`` edge after
``reg_rst_n`` falls, counted the same way, and ``reg_ack`` is 0 when
sampled at edge 5 and after. An acknowledge already on its way can still
reach ``reg_ack`` before that. ``reg_rdata`` is defined only while
``reg_ack`` is high after a read.

While the core is in reset, ``s_axis_tready`` and ``desc_valid`` are 0 and
the register port acknowledges nothing. The ingress takes its first beat no
earlier than 4 ``clk`` cycles after ``rst_n`` rises, and a beat offered
in the first cycle after the reset ends is held off, not lost. While the
front end is in reset, ``reg_ack`` is 0 and ``reg_req`` is ignored. The
requester keeps ``reg_req`` low while ``reg_rst_n`` is low. A request
raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is served
normally.

A register access that meets a reset of the other domain:

- ``rst_n`` during an access whose acknowledge has not yet reached the front end: the access is performed once after the core reset ends, on the reset registers, and acknowledged once. A write whose acknowledge has reached the front end is never performed again, because the front end drops its crossing request as soon as the acknowledge arrives and keeps ``reg_ack`` high itself until ``reg_req`` falls.
- ``rst_n`` while the front end waits for the core to come out of reset: the front end takes no new request until the core has left reset.
- ``rst_n`` after the core has acknowledged an access: the acknowledge reaches ``reg_ack`` no later than the third ``reg_clk`` edge after edge 4 of the core reset, or the front end misses it and the access is performed once more after the reset, as in the first case.
- ``rst_n`` just after an access was performed: its acknowledge still completes, but the reset clears what the access wrote, like any other register content, so a ``SCRATCH`` write can be acknowledged and read back as 0.
- ``reg_rst_n`` during an access: the access is never acknowledged. A write may or may not be performed, so the order is free and software must repeat it. The first access after the reset waits until the core has ended the abandoned one.

Partition ports
---------------

``cq_partition`` is placed four times, as ``u_partition0`` to
``u_partition3`` from west to east, and is instantiated without parameter
overrides. Partition ``p`` holds centroids ``512p`` to ``512p+511``, which
it knows by their local ids 0 to 511. Every port is on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock.
   * - ``rst``
     - in
     - Synchronous reset, active high, from a register of the top.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Four scan chains.
   * - ``wr_centroid``
     - in
     - Write ``wr_data[127:0]`` to centroid word ``wr_addr[10:0]``.
   * - ``wr_query``
     - in
     - Write ``wr_data[255:0]`` to query-buffer row ``wr_addr[5:0]``.
   * - ``wr_addr[10:0]``, ``wr_data[255:0]``
     - in
     - Write address and data, shared by both kinds.
   * - ``load_start``
     - in
     - Fetch the operands of the next pass: queries ``load_base`` to ``load_base + ROWS - 1`` of buffer half ``load_half``.
   * - ``load_half``, ``load_base[3:0]``
     - in
     - Held with ``load_start``.
   * - ``next_ready``
     - out
     - 1 once every operand of the next pass is in its register. Cleared by ``pass_start``.
   * - ``pass_start``
     - in
     - Move the fetched operands into the array and stream all 2,048 centroid words. Only with ``next_ready`` high, and no sooner than 2,048 cycles after the previous ``pass_start``.
   * - ``pass_last``
     - in
     - Held with ``pass_start``: this pass is its batch's last.
   * - ``list_valid``
     - out
     - A query's top-8 list is on ``list_data``, one query a cycle after the pass.
   * - ``list_query[3:0]``
     - out
     - The query of the list.
   * - ``list_last``
     - out
     - With the last valid list of a pass that had ``pass_last``.
   * - ``list_data[263:0]``
     - out
     - Eight entries, best first. Entry ``j`` at bits ``[33j+32:33j]`` is ``{score[23:0], local_id[8:0]}``, with a signed score.

A centroid word holds 16 dimensions: word ``w = 4c + g`` holds dimensions
``16g`` to ``16g+15`` of local centroid ``c``, dimension ``16g+k`` in byte
``k``. Query-buffer row ``{half, q[3:0], h}`` holds dimensions ``32h`` to
``32h+31`` of query ``q`` in the layout of an ingress beat. A query write on
a cycle when the partition wants to read the buffer wins, and the read is
tried again on the next cycle.

Query ``q`` of a pass is a row only if ``q <= 15``. A row past query 15 (the
last pass at ``ROWS = 3``) gives no list, so at ``ROWS = 3`` the last pass
has one ``list_valid`` cycle. Within a partition, of two equal scores the
lower local id ranks higher.
