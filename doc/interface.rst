Cumbia-OFMT interface specification
===================================

Cumbia-OFMT reads lossless-compressed reference frames from memory over a 256-bit AXI4 read port and sends
raster-order 4:4:4 pixels to the display compositor over a 256-bit AXI4-Stream port. Software sets it up
through packets on the 32-bit configuration network. This document gives what is seen at the ports and in the
registers. The reference model in ``model/`` follows it bit for bit.

Ports
-----

Every port is registered inside the block. m_axi_arvalid, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
cfg_req_ready and cfg_rsp_valid then pass one gate with the block's reset register, which closes them in reset (see
Clocks and reset). The stream and configuration handshakes have skid buffers, so ready does not depend
combinationally on valid. The read address port is a register slice that offers a new address only
while it is empty and holds m_axi_araddr, m_axi_arlen and m_axi_arvalid until m_axi_arready.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_mem
     - in
     - 1
     -
     - Memory clock, 1066 MHz (938 ps)
   * - rst_n
     - in
     - 1
     - clk_mem
     - Synchronous reset, active low, held at least 16 clk_mem cycles
   * - div_phase
     - out
     - 2
     - clk_mem
     - Divider phase, one less than the phase that the divider takes on the next clk_mem edge
   * - m_axi_araddr
     - out
     - 40
     - clk_mem
     - Read address, 32-byte aligned
   * - m_axi_arlen
     - out
     - 8
     - clk_mem
     - Beats minus one, at most 15
   * - m_axi_arsize
     - out
     - 3
     - clk_mem
     - Always 5 (32 bytes)
   * - m_axi_arburst
     - out
     - 2
     - clk_mem
     - Always 1 (INCR)
   * - m_axi_arcache, m_axi_arprot
     - out
     - 4, 3
     - clk_mem
     - From FORMAT.ARCACHE and FORMAT.ARPROT
   * - m_axi_arvalid, m_axi_arready
     - out, in
     - 1
     - clk_mem
     - Address handshake
   * - m_axi_rdata
     - in
     - 256
     - clk_mem
     - Read data, byte at address A+n in bits 8n+7:8n
   * - m_axi_rresp
     - in
     - 2
     - clk_mem
     - OKAY and EXOKAY are taken as good data, SLVERR and DECERR as errors
   * - m_axi_rlast, m_axi_rvalid
     - in
     - 1
     - clk_mem
     - Data handshake
   * - m_axi_rready
     - out
     - 1
     - clk_mem
     - High out of reset, except in the datapath reset of an abort, when no burst is outstanding
   * - m_axis_tdata
     - out
     - 256
     - clk_d2
     - Eight pixels, pixel 0 (leftmost) in bits 31:0
   * - m_axis_tuser
     - out
     - 2
     - clk_d2
     - Bit 0 marks the first beat of a frame, bit 1 the first beat of each stripe
   * - m_axis_tlast
     - out
     - 1
     - clk_d2
     - Last beat of each stripe line
   * - m_axis_tvalid, m_axis_tready
     - out, in
     - 1
     - clk_d2
     - Stream handshake
   * - cfg_req_data, cfg_req_valid, cfg_req_ready
     - in, in, out
     - 32, 1, 1
     - clk_d4
     - Request words
   * - cfg_rsp_data, cfg_rsp_valid, cfg_rsp_ready
     - out, out, in
     - 32, 1, 1
     - clk_d4
     - Response words
   * - scan_clk
     - in
     - 1
     -
     - Test clock, 100 MHz, shift mode only
   * - scan_mode
     - in
     - 1
     -
     - Static. 0 in functional mode, 1 in shift mode
   * - scan_en
     - in
     - 1
     - scan_clk
     - Shift enable, also the test enable of every clock gate
   * - scan_in, scan_out
     - in, out
     - 16
     - scan_clk
     - Scan chains. In the RTL scan_out is tied low and the chains are stitched in the layout

The AXI port has a single ID, so read data return in request order. The bus is little-endian.

Clocks and reset
----------------

clk_d2 and clk_d4 are divided from clk_mem on the block by a 2-bit phase counter s. clk_d2 is high while s is 0 or 2
and clk_d4 while s is 0 or 1, so both rise on the clk_mem edge into phase 0 and clk_d2 rises again on the edge into
phase 2. In normal operation s counts up by one on every clk_mem edge. Around reset it may also hold its phase on an
edge, but it never moves by more than one phase. No clk_d2 period is therefore shorter than two clk_mem cycles and no
clk_d4 period shorter than four, through every assertion and release of rst_n. No divided clock leaves the block.

div_phase comes from a register on clk_mem. After each clk_mem edge, div_phase + 1 (modulo 4) is the phase that s
takes on the next edge, and while the divider runs freely div_phase equals s. A neighbour on the stream or
configuration port divides its own clk_mem from it. On each clk_mem edge its own counter takes div_phase + 1, and its
clk_d2 and clk_d4 follow from that counter as above. Its divided clock edges are then exactly the block's, held edges
included. A port on a divided clock is timed from that clock's mean arrival at the port registers, 420 ps after the
clk_mem pin, on both sides, so the neighbour's divided trees must also be built to 420 ps from the clk_mem source.

rst_n is synchronous to clk_mem and is registered at the pin. The SoC releases it on a clk_mem edge, as it does for
every block that divides clk_mem. The table counts reset entry from E1, the first clk_mem edge that samples rst_n low
while the block runs, and release from E1', the first edge that samples rst_n high. The block runs from E13', the
edge that releases the resets. A fall of rst_n first sampled from E2' to E12' therefore changes nothing in the release
sequence, and the block stays in reset until the next release. A fall first sampled on E13' or later is an E1, and
when it is sampled on E13', E14' to E16' are the held edges E2 to E4 of that entry.

.. list-table::
   :header-rows: 1

   * - Edge
     - Divider
     - Resets and ports
   * - E1
     - Steps on
     -
   * - E2
     - Holds
     - Every reset, block and datapath, is asserted. m_axi_arvalid, m_axis_tvalid, cfg_req_ready and cfg_rsp_valid
       go low
   * - E3, E4
     - Holds
     - No divided clock rises
   * - E5 onward
     - Runs freely
     - The divided domains see clock edges in reset
   * - E1'
     - Steps on
     -
   * - E2' to E4'
     - Steps on toward phase 3 and stays there once reached
     -
   * - E5'
     - Takes phase 3
     -
   * - E6'
     - Into phase 0
     - First clk_d2 and clk_d4 rising edges after reset. The domains stay in reset
   * - E10'
     - Into phase 0
     - The domains stay in reset
   * - E14'
     - Into phase 0
     - First edge on which the logic of all three clocks runs. cfg_req_ready rises after it

On E2 the four port outputs are gated low by the reset register, without waiting for their own port registers'
clock edges, so a neighbour sees them low on every edge from E3 until the block leaves reset. E3 and E4 give the
closed ports three clk_mem periods before any divided clock rises. m_axis_tlast and m_axis_tuser are low whenever
m_axis_tvalid is low, in reset too. E5' gives the divider a known phase after a power-up with rst_n low, and in a
running divider s is already 3 there. E6' takes s to 0 whatever the phase before it.

At power-up with rst_n low, the same four port outputs are low from the third clk_mem edge on, whatever state the
flops start in. rst_n must be held low for at least 16 clk_mem cycles.

A neighbour on the stream or configuration port may stay out of reset while the block is reset. It sees the
block's ports closed, and its divided clocks follow the block's as above. rst_n also resets the fabric side of the
AXI port, under the ARESETn rules, so no burst is outstanding after it. A request presented in the first cycle
after reset ends waits for cfg_req_ready and is then accepted.

There is no other reset. CTRL.ABORT resets the datapath only (see Abort).

Configuration network
---------------------

Each word moves on a clk_d4 rising edge with valid and ready both high.

A request packet is a header word, followed by one data word for a write.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31
     - WRITE: 1 for a write, 0 for a read
   * - 11:2
     - Register word index (byte address bits 11:2)
   * - 30:12, 1:0
     - Ignored

A read gives exactly one response word, the register value. Responses come in request order. Writes are posted
and give no response. A read is answered within 16 clk_d4 cycles of its header word while the responses ahead of
it are taken. Up to two responses can wait on cfg_rsp_ready, and the request port holds two more words behind them.
cfg_req_ready falls when it holds them. Reads of unmapped addresses return 0. Writes to unmapped addresses and to
read-only fields are ignored.

Registers
---------

All registers are 32 bits and reset to 0 unless stated.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - W
     - [0] START, [1] ABORT. Reads return 0
   * - 0x04
     - STATUS
     - R, W1C on [11:8]
     - [0] BUSY, [1] START_PENDING, [2] ABORT_BUSY, [8] ERR_HEADER, [9] ERR_PAYLOAD, [10] ERR_AXI,
       [11] ERR_START
   * - 0x08
     - FRAME_SIZE
     - RW
     - [13:0] WIDTH in pixels, [29:16] HEIGHT in lines
   * - 0x0C
     - FORMAT
     - RW
     - [0] IN_10BIT, [1] OUT_10BIT, [7:4] ARCACHE, [10:8] ARPROT, [25:16] ALPHA
   * - 0x10
     - HDR_BASE_LO
     - RW
     - [31:5] header table address bits 31:5. Bits 4:0 read 0
   * - 0x14
     - HDR_BASE_HI
     - RW
     - [7:0] header table address bits 39:32
   * - 0x18
     - PAY_BASE_LO
     - RW
     - [31:5] payload base address bits 31:5. Bits 4:0 read 0
   * - 0x1C
     - PAY_BASE_HI
     - RW
     - [7:0] payload base address bits 39:32
   * - 0x20
     - CROP_X
     - RW
     - [13:0] LEFT pixel, [29:16] RIGHT pixel (exclusive). Bits 2:0 of each read 0
   * - 0x24
     - CROP_Y
     - RW
     - [13:0] TOP line, [29:16] BOTTOM line (exclusive)
   * - 0x28
     - FRAME_COUNT
     - R
     - [15:0] frames completed since reset, wrapping
   * - 0x2C
     - ID
     - R
     - 0x4F464D54

Bits outside the listed fields read 0 and ignore writes.

WIDTH is a multiple of 64 from 64 to 8192, and HEIGHT a multiple of 4 from 4 to 4352. The crop must satisfy
LEFT < RIGHT <= WIDTH and TOP < BOTTOM <= HEIGHT. The output of a frame whose registers break these rules is
undefined.

Frame start and status
~~~~~~~~~~~~~~~~~~~~~~

Writing CTRL.START while no frame runs and no abort is in progress starts a frame at once. The parameter
registers are copied into the datapath and the fetch begins. BUSY is then high until the frame's last beat has
been accepted on the stream port, and FRAME_COUNT increments at that beat. STATUS and FRAME_COUNT show the frame's
end within 24 clk_mem cycles of its last beat.

A frame counts if its last beat is accepted before an ABORT takes effect. The ABORT takes effect one clk_d4 cycle
after its data word is taken when no request waits ahead of it. A frame aborted earlier is not counted, even when
the drain sends its last beat, and its BUSY falls when the datapath enters the abort reset.

A START written while BUSY or ABORT_BUSY is high is held, and START_PENDING is set. The held start is taken
after the running frame's last beat has been accepted, or after the datapath leaves the abort reset. Between every
frame and the held start that follows it, STATUS reads BUSY 0 with START_PENDING 1 for one clk_d4 cycle. While
START_PENDING is high the parameter registers belong to the held frame, so software must not rewrite them until
START_PENDING falls. A START written while one is already held is dropped and sets ERR_START.

Parameter writes while BUSY is high change only the next frame. Requests take effect in packet order.

The error bits are sticky. Writing 1 to a bit clears it, but an error that occurs in the same cycle wins and
the bit stays set.

Compressed format
-----------------

A frame has WIDTH x HEIGHT luma samples in 4:2:0 at the stored depth D, which is 10 when FORMAT.IN_10BIT is set
and 8 otherwise. It is coded in tiles of 16 x 4 luma samples. Each tile also holds the co-sited 8 x 2 Cb and
8 x 2 Cr samples, 96 samples in all, and is coded alone.

Header table
~~~~~~~~~~~~

Each tile has a 64-bit header at HDR_BASE + 8 x (ty x WIDTH/16 + tx), in tile raster order across the frame. In a
256-bit beat, header j (0 to 3) is in bits 64j+63:64j.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - OFFSET. The payload starts at PAY_BASE + 32 x OFFSET, modulo 2^40
   * - 33:32
     - LENGTH. Payload beats minus one
   * - 34
     - MODE. 0 for raw, 1 for predicted
   * - 35
     - Reserved, 0
   * - 39:36, 43:40, 47:44
     - K_Y, K_CB, K_CR. Rice parameters of the three components
   * - 63:48
     - Reserved, 0

A header is bad when a reserved bit is set, when a raw tile's LENGTH + 1 differs from 3 (D = 8) or 4 (D = 10),
or when a predicted tile has a Rice parameter above D - 1.

Payload
~~~~~~~

The payload is a bit stream. Bit i is bit (i mod 256) of payload beat i / 256, and rdata bit 0 comes first.
Components follow in the order Cb, Cr, Y. Within a component, samples are in raster order (Cb and Cr 8 x 2,
Y 16 x 4).

A raw tile holds its 96 samples as D-bit values, LSB first, in 768 or 960 bits.

In a predicted tile the first sample of each component is sent raw (D bits, LSB first). Every other sample is a
Rice code of its residual against a prediction from reconstructed samples of the same component and tile.

.. list-table::
   :header-rows: 1

   * - Position
     - Prediction
   * - Row 0
     - Left neighbour
   * - Column 0, row > 0
     - Top neighbour
   * - Elsewhere
     - (left + top + 1) >> 1

A Rice code with parameter k is q zero bits and a one bit (q from 0 to 15), then k remainder bits, LSB first,
giving u = q x 2^k + remainder. Sixteen zero bits are an escape: the next D + 1 bits hold u, LSB first, with no
stop bit. The encoder escapes when u >> k is 16 or more. The residual is e = u / 2 for even u and
-(u + 1) / 2 for odd u, and the sample is clamp(prediction + e, 0, 2^D - 1).

Bits after the tile's last code are ignored.

Errors
~~~~~~

An error tile is sent as mid-grey: every Y, Cb and Cr sample of the tile is 2^(D-1). The frame still completes
with its full pixel count.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Bad header
     - No payload is read. Tile grey, ERR_HEADER set
   * - Predicted tile that needs a bit at or beyond position 256 x (LENGTH + 1)
     - Tile grey, ERR_PAYLOAD set
   * - SLVERR or DECERR on a header beat
     - The beat's four tiles are grey and their payloads are not read. ERR_AXI set
   * - SLVERR or DECERR on a payload beat
     - Tile grey, ERR_AXI set

The outcomes combine as follows. An error on a header beat sets ERR_AXI alone, even where a header in that beat
is also bad, since its contents are not used. A payload beat with an error makes its tile grey whether or not
decoding needs that beat, and the tile then sets ERR_AXI and never ERR_PAYLOAD. Errors of different tiles set
their own bits.

Frame walk and output
---------------------

The frame is walked in stripes 1024 pixels wide, left to right. Stripe s covers luma x from 1024s up to
min(1024s + 1024, WIDTH). Stripes that lie outside [LEFT, RIGHT) are skipped. In each walked stripe the block
fetches and decodes tile rows t0 to t1, where t0 is 0 when TOP is 0 and (TOP - 1) >> 2 otherwise, and t1 is
(BOTTOM - 1) >> 2. Every tile across the stripe is read in those rows, also where it lies outside the crop,
because the chroma of the line above the crop top is needed.

Pixels leave in raster order within each stripe. Frame raster order would need the tile rows of the whole
frame width in the row buffer, which holds two tile rows of one stripe.

Upsampling
~~~~~~~~~~

Chroma is upsampled at the stored depth, before requantizing. For frame line y, let c = y >> 1. Chroma line c
is row c & 1 of tile row c >> 1.

.. list-table::
   :header-rows: 1

   * - Line
     - Chroma of line y
   * - y odd
     - C[c]
   * - y even, y > 0
     - (C[c-1] + C[c] + 1) >> 1
   * - y = 0
     - C[0]

Across a line, pixel x takes chroma sample x >> 1. No pixel needs chroma from the next stripe, so the output does
not depend on where stripes fall.

Requantizing and pixels
~~~~~~~~~~~~~~~~~~~~~~~

The output depth O is 10 when FORMAT.OUT_10BIT is set and 8 otherwise. Samples convert from D to O as follows.

.. list-table::
   :header-rows: 1

   * - D to O
     - Value
   * - Same depth
     - v
   * - 10 to 8
     - min((v + 2) >> 2, 255)
   * - 8 to 10
     - v << 2

The clamp matters for v = 1022 and 1023, which round to 256.

.. list-table::
   :header-rows: 1

   * - O
     - Bits 31:30 or 31:24
     - Cr
     - Y
     - Cb
   * - 10
     - ALPHA[9:8]
     - 29:20
     - 19:10
     - 9:0
   * - 8
     - ALPHA[9:2]
     - 23:16
     - 15:8
     - 7:0

A beat carries pixels x = 8b to 8b + 7, pixel i in tdata bits 32i+31:32i.

Order and markers
~~~~~~~~~~~~~~~~~

For each walked stripe, for each line y from TOP to BOTTOM - 1, the block sends the beats whose pixels lie in
both the stripe and [LEFT, RIGHT), left to right. TLAST is set on the last beat of each such line. TUSER[0] is
set on the first beat of the frame and TUSER[1] on the first beat of each walked stripe, so both are set on the
frame's first beat.

Memory reads
------------

Every burst is 32-byte aligned, of 1 to 16 beats of 32 bytes, INCR, and never crosses a 4 KB boundary.

The headers of each walked stripe's tile row are read one tile row ahead of decoding. WIDTH is a multiple of 64
and HDR_BASE is 32-byte aligned, so each run of headers starts and ends on a beat boundary. How a run is cut into
bursts of up to 16 beats, split at 4 KB, is free. Each payload is read as one burst of LENGTH + 1 beats, split in
two where it crosses 4 KB. The order of header and payload bursts is free as well. The block never has more payload
beats in flight than its fetch FIFO can hold, and m_axi_rready is never low while a burst is outstanding.

Abort
-----

Writing CTRL.ABORT stops the running frame and resets the clk_mem and clk_d2 datapath. The registers keep their
values. ABORT_BUSY is high from the ABORT write until the datapath has left reset.

1. The fetcher stops issuing reads. No new read address is offered later than 16 clk_mem cycles after the ABORT
   write's data word. An address already offered on the AXI port completes its handshake, and its data are taken.
2. Outstanding bursts drain with m_axi_rready high.
3. If the stream port has sent part of a stripe line, it sends the rest of that line's beats with whatever the
   row buffer holds, ending with TLAST. A line whose row-buffer reads began before the drain may still begin, its
   first beat within 24 clk_mem cycles of the ABORT write's data word, not counting cycles in which a low
   m_axis_tready holds a beat. It is then sent whole. The stream port waits for m_axis_tready to do so.
4. The datapath is held in reset for two clk_d4 periods and runs again from a clk_d4 rising edge.

ABORT_BUSY falls within 320 clk_mem cycles after the last outstanding read beat has arrived and the stream port has
sent the rest of its line. An ABORT written during an abort joins it, so one sequence runs and ABORT_BUSY falls at
its end.

The configuration port keeps working during an abort, so STATUS can be read while the compositor stalls the
stream. Only a frame start is held back. A start that is pending at an ABORT write is cancelled. A start written
in the same write as ABORT, or later, is held and runs after the abort. An ABORT while idle still runs the
sequence, so ABORT_BUSY rises for a few cycles.
