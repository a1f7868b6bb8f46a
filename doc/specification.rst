.. ===========================================================================
.. specification.rst    Brayer-ILP functional and physical specification
.. ===========================================================================

==========================================
Brayer-ILP inter-layer predictor datasheet
==========================================

1 Design
========

Brayer-ILP is the spatial inter-layer predictor of the SVAC camera encoder. It
receives the base layer (1080p, 4:2:0, 8-bit) one base macroblock (MB) at a
time from the reconstruction stage, as reconstruction for intra MBs and as
residual for inter MBs. For every MB of the enhancement layer (2160p at ratio 2,
or 1620p at ratio 1.5) it produces an upsampled texture, an upsampled residual
and the flags that tell the mode decision which of the two it may use. The mode
decision requests each enhancement MB and receives it in 24 beats.

The block is flat, with about 50,000 cells and 12 SRAMs, in ASAP7. It is timed
at 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV, and hold is also met at FF.

Data flows from the west edge to the east edge. The intake writes base samples
into the line buffer and base MB information into the availability tracker. The
tracker releases each enhancement MB as a job to the two upsampling paths once
its base region is resident. The texture path filters horizontally into a
ping-pong buffer and then vertically into the texture tile buffer. The residual
path upsamples inside base transform blocks into the residual tile buffer. The
output stage sends a finished MB when the mode decision requests it.

The number of filter lanes per path is the top-level parameter ``LANES``,
which is 4. The block produces one enhancement MB every 384 / ``LANES`` = 96
cycles.

2 Ports
=======

Every port with a budget is registered inside the block next to its pin. All
interfaces except configuration use valid/ready handshakes: a transfer happens
on a rising edge of ``clk`` where both are high. The ports are listed in the
table below.

=================  ====  =====  =======  ============================================
Port               Dir   Bits   Edge     Description
=================  ====  =====  =======  ============================================
clk                in    1      south    Core clock, 1.0 GHz
rst_n              in    1      south    Core reset, asynchronous, active low
cfg_rst_n          in    1      south    Configuration reset, asynchronous, active low
base_valid         in    1      west     Base sample beat valid
base_ready         out   1      west     Base sample beat accepted
base_data          in    36     west     Four 9-bit samples, sample k in bits 9k+8:9k
base_tag           in    3      west     Mode tag of the beat (section 4.1)
info_valid         in    1      west     Base MB information valid
info_ready         out   1      west     Base MB information accepted
info_data          in    32     west     Base MB information word (section 4.2)
req_valid          in    1      east     MB request valid
req_ready          out   1      east     MB request accepted
req_mb_x           in    8      east     Requested enhancement MB column
req_mb_y           in    8      east     Requested enhancement MB row
pred_valid         out   1      east     Prediction beat valid
pred_ready         in    1      east     Prediction beat accepted
pred_texture       out   128    east     16 texture samples, 8 bits each
pred_residual      out   144    east     16 residual samples, 9 bits each, signed
pred_flags         out   18     east     Availability, beat index, error, tag
axi_awvalid        in    1      south    AXI4-Lite write address valid
axi_awready        out   1      south    AXI4-Lite write address ready
axi_awaddr         in    12     south    AXI4-Lite write address
axi_awprot         in    3      south    Ignored
axi_wvalid         in    1      south    AXI4-Lite write data valid
axi_wready         out   1      south    AXI4-Lite write data ready
axi_wdata          in    32     south    AXI4-Lite write data
axi_wstrb          in    4      south    AXI4-Lite byte strobes
axi_bvalid         out   1      south    AXI4-Lite write response valid
axi_bready         in    1      south    AXI4-Lite write response ready
axi_bresp          out   2      south    OKAY (00) or SLVERR (10)
axi_arvalid        in    1      south    AXI4-Lite read address valid
axi_arready        out   1      south    AXI4-Lite read address ready
axi_araddr         in    12     south    AXI4-Lite read address
axi_arprot         in    3      south    Ignored
axi_rvalid         out   1      south    AXI4-Lite read data valid
axi_rready         in    1      south    AXI4-Lite read data ready
axi_rdata          out   32     south    AXI4-Lite read data
axi_rresp          out   2      south    OKAY (00) or SLVERR (10)
cfg_irq            out   1      south    Interrupt, level, active high
cfg_phase          out   1      south    High in the core cycle that ends with a cfg_clk edge
test_mode          in    1      south    Test mode (section 11)
scan_en            in    1      south    Scan shift enable
scan_in            in    16     south    Scan chain inputs
scan_out           out   16     south    Scan chain outputs
=================  ====  =====  =======  ============================================

The AXI4-Lite ports and ``cfg_irq`` are on the configuration clock
``cfg_clk``. Their signals change only after a ``cfg_clk`` edge and are sampled
only at ``cfg_clk`` edges, so the chip's master must run on the same divided
clock, aligned by ``cfg_phase``.

3 Registers
===========

The registers sit on the configuration clock. Addresses are byte addresses of
32-bit words. An unmapped address, or an access with ``axi_wstrb`` other than
``1111``, is answered with SLVERR and changes nothing. A read of a write-only
field returns 0. The register map is given in the table below.

=======  ============  ======  =====================================================
Offset   Name          Access  Fields
=======  ============  ======  =====================================================
0x000    CAPABILITY    RO      [7:0] LANES, [15:8] 128 line-buffer MB slots,
                               [23:16] 10 tile slots, [31:24] revision 0x01
0x004    PICTURE       RW      [0] RATIO (0 is ratio 2, 1 is ratio 1.5),
                               [15:8] BASE_WIDTH in MBs (reset 120),
                               [23:16] BASE_HEIGHT in MB rows (reset 68),
                               [31:24] ENH_HEIGHT in MB rows (reset 135)
0x008    STATUS        RO      [0] CORE_RESET (core datapath held in reset),
                               [1] BIST_RUNNING
0x00C    IRQ_STATUS    W1C     [0] BIST_DONE, [1] REQUEST_ERROR, [2] FRAMING_ERROR
0x010    IRQ_ENABLE    RW      Same bits as IRQ_STATUS, reset 0
0x014    BIST_CONTROL  RW      [0] START, write 1 to start; reads 1 while BIST runs
0x018    BIST_RESULT   RO      [0] DONE, [1] FAIL, [27:16] failing memory mask
=======  ============  ======  =====================================================

``cfg_irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. An event
in the core domain (a request error or a framing error) sets its status bit at
the next ``cfg_clk`` edge. A W1C write and an event on the same edge leave the
bit set.

The enhancement width follows from RATIO and BASE_WIDTH: 2 x BASE_WIDTH at
ratio 2 and 3 x BASE_WIDTH / 2 at ratio 1.5. BASE_WIDTH is 2 to 120 and even at
ratio 1.5. BASE_HEIGHT is 1 to 255. ENH_HEIGHT is 1 to 2 x BASE_HEIGHT at
ratio 2 and 1 to 3 x BASE_HEIGHT / 2 (rounded up) at ratio 1.5. Values outside
these ranges give undefined predictions. The full-size settings are
120, 68 and 135 at ratio 2 and 120, 68 and 102 at ratio 1.5.

The memory BIST failing memory mask has one bit for each SRAM in this order:
``u_lb_bank0`` to ``u_lb_bank5`` (bits 16 to 21), ``u_mb_info`` (22),
``u_pingpong0`` (23), ``u_pingpong1`` (24), ``u_tile_texture`` (25),
``u_tile_residual`` (26), ``u_tile_residual_hi`` (27).

4 Data formats
==============

4.1 Base samples
----------------

A base MB is sent as 96 beats. Each beat is one row of four samples of one 4x4
block. The beats of an MB follow the order below, where ``l`` is the line inside
the plane and ``c`` the 4-sample column inside the MB.

=========  =====================  ===========
Plane      Beat index             Count
=========  =====================  ===========
Luma       4 x l + c (l 0 to 15)  64
Cb         64 + 2 x l + c         16
Cr         80 + 2 x l + c         16
=========  =====================  ===========

Sample k of a beat (bits 9k+8:9k) is the sample in column 4c + k. An intra MB
carries its reconstruction (0 to 255, bit 8 clear). An inter MB carries its
residual in two's complement (-256 to 255). Base MBs arrive in raster order
within a picture. The next picture follows without a gap unless the source
stops after a picture's last base MB, which the interface datasheet allows
(section 3).

The tag of each beat is stored with the samples. Bit 0 is 1 for an intra MB,
bit 1 is 1 where the MB uses the 8x8 luma transform, and bit 2 is 1 on beat 0
of every MB and 0 on all others. A beat whose bit 2 disagrees with its position
sets FRAMING_ERROR and is stored as counted.

4.2 Base MB information
-----------------------

One information word is sent for each base MB, in the same order as the MBs.
Bit 0 is 1 for an intra MB and bit 1 for the 8x8 luma transform. Bits 31:2 are
reserved and ignored. The information word and the samples of an MB may arrive
in either order. An MB is used only once both are in.

4.3 Predictions
---------------

A prediction is 384 samples in each path, sent as 24 beats of 16 samples.
Samples are numbered in their flattened order: luma lines 0 to 15 of 16 samples
(indices 0 to 255), then Cb lines 0 to 7 of 8 samples (256 to 319), then Cr
(320 to 383). Beat b carries samples 16b to 16b + 15, sample s of a beat in
bits 8s+7:8s of ``pred_texture`` and 9s+8:9s of ``pred_residual``. So beats 0 to
15 are luma lines, beats 16 to 19 hold two Cb lines each, and beats 20 to 23 two
Cr lines each.

The fields of ``pred_flags`` are listed below.

======  =============================================================
Bits    Field
======  =============================================================
3:0     Texture available for the 8x8 quadrants (bit 0 top left,
        1 top right, 2 bottom left, 3 bottom right)
7:4     Residual available for the same quadrants
12:8    Beat index, 0 to 23
13      Request error: the request named another MB (section 6.3)
17:14   Request tag: the low four bits of the request number,
        counted from 0 after a core reset
======  =============================================================

A sample of a quadrant whose flag is 0 is sent as 0 in that path. A chroma
sample at column cx and line cy of its plane belongs to quadrant
2 x (cy >= 4) + (cx >= 4).

5 Prediction
============

5.1 Sources
-----------

The reference document (R. Hüsemann, *Arquitetura de co-projeto
hardware/software para implementação de um codificador de vídeo escalável
padrão H.264/SVC*, UFRGS, 2011) states in section "Escalabilidade Espacial no
SVC" that SVC upsamples luma with a four-tap polyphase interpolation filter and
chroma with a bilinear kernel, in integer arithmetic with power-of-two
divisions and add-and-shift rounding. Its section "Predição de Textura Intra"
restricts texture prediction to intra blocks of the reference layer, and its
section "Predição de Resíduos entre Camadas" upsamples the residual with a
bilinear filter over blocks. The filter coefficients are those of
Recommendation ITU-T H.264, Annex G, resampling process for intra samples
(16-phase luma filter table). The reference document does not give the rule for
taps beyond a slice. The block follows the encoder's configuration of one slice
for each base MB row with constrained intra resampling, and the rule of section
5.4 is this design's own statement of that configuration.

5.2 Sample positions
--------------------

Positions are in 1/16 of a base sample. For an enhancement sample at column x
(or line y) of a plane, the base position is

* ratio 2: ``p = 8x - 4``
* ratio 1.5: ``p = 32 (x div 3) + d[x mod 3]`` with ``d = -3, 8, 19``

These are the reference-layer sample locations of ITU-T H.264 Annex G
(derivation of reference layer sample locations used in resampling), whose
``addX`` term rounds to the nearest 1/16 sample, so the ratio 1.5 position is
``(32x - 8) / 3`` rounded to the nearest integer. For 1,920 to 2,880 luma
samples (``shiftX`` 20, ``scaleX`` 699,051, ``addX`` 382,293, ``deltaX`` 8),
x = 0 to 5 gives -3, 8, 19, 29, 40 and 51. The same formula holds for luma and
chroma, each on its own sample grid. The integer tap ``i = p >> 4`` (floor) and the
phase ``f = p & 15``. The reference sample is ``r = (p + 8) >> 4``, clamped to
the plane (0 to 16 x BASE_WIDTH - 1 for luma columns, 0 to 8 x BASE_WIDTH - 1
for chroma columns, and the same for lines with BASE_HEIGHT). The base MB that
holds the reference sample is the reference MB of the enhancement sample.

5.3 Filters
-----------

The 16-phase luma filter, typed from the ITU-T H.264 Annex G table, is given
below. Tap t (0 to 3) applies to base sample i - 1 + t.

=====  =========================  =====  =========================
Phase  Taps                       Phase  Taps
=====  =========================  =====  =========================
0      0, 32, 0, 0                8      -3, 19, 19, -3
1      -1, 32, 2, -1              9      -3, 16, 22, -3
2      -2, 31, 4, -1              10     -2, 14, 24, -4
3      -3, 30, 6, -1              11     -1, 11, 26, -4
4      -3, 28, 8, -1              12     -1, 8, 28, -3
5      -4, 26, 11, -1             13     -1, 6, 30, -3
6      -4, 24, 14, -2             14     -1, 4, 31, -2
7      -3, 22, 16, -3             15     -1, 2, 32, -1
=====  =========================  =====  =========================

The chroma filter is bilinear with taps ``0, 32 - 2f, 2f, 0``, so both planes
go through the same four-tap datapath.

5.4 Texture
-----------

The texture of an enhancement MB in row Y is computed from one base MB row, its
texture row k:

=======  ====================  ============
Ratio    Enhancement row Y     Texture row
=======  ====================  ============
2        any                   Y div 2
1.5      3j                    2j
1.5      3j + 1                2j (flags 0)
1.5      3j + 2                2j + 1
=======  ====================  ============

The horizontal pass computes, for each base line of row k that a vertical tap
reaches, the intermediate value

``h = sum over t of c[t] x S(col_t, line)``, with ``col_t = i - 1 + t``

without rounding (16-bit signed). A tap column is replaced before use: a column
outside the picture, or in a base MB of row k that is not intra, is clamped to
the columns of the reference MB of the enhancement sample. The vertical pass
computes

``v = clip((sum over t of c[t] x h(line_t) + 512) >> 10, 0, 255)``, with
``line_t = i - 1 + t`` clamped to the lines of row k.

A texture quadrant is available when every reference MB of its 64 luma samples
is intra. At ratio 1.5 no quadrant of a row 3j + 1 is available, because its
base region spans two base rows.

5.5 Residual
------------

The residual is upsampled inside base transform blocks. The transform block of
an enhancement sample is the one that holds its reference sample: 8x8 in a luma
plane where the reference MB uses the 8x8 transform, otherwise 4x4, and always
4x4 in chroma. The two taps ``a = clamp(i)`` and ``b = clamp(i + 1)`` are clamped
to the block's columns, and likewise for lines. A base residual sample of an
intra MB reads as 0. The result is

``v = ((16 - fy) ((16 - fx) R(a, ya) + fx R(b, ya)) + fy ((16 - fx) R(a, yb) + fx R(b, yb)) + 128) >> 8``

with an arithmetic shift, which stays within -256 to 255. A residual quadrant is
available when every reference MB of its 64 luma samples is inter.

6 Processing order and window
=============================

6.1 Order and base window
-------------------------

Enhancement MBs are produced and must be requested in raster order. An
enhancement MB needs every base MB that holds a tap of any of its samples in
either path, found from the four tap positions of its first and last samples
before any replacement and clamped to the picture. That is at most two rows and
two columns at both ratios, and a job has room for three columns. The base
rows read by each enhancement row are listed below.

=======  ===================  ================================================
Ratio    Enhancement row      Base MB rows read
=======  ===================  ================================================
2        2k and 2k + 1        k
1.5      3j                   2j
1.5      3j + 1               2j (texture) and 2j, 2j + 1 (residual)
1.5      3j + 2               2j + 1
=======  ===================  ================================================

The line buffer holds 128 base MBs. Base MB n of the stream (counted across
pictures) goes to slot n mod 128. A base row stays resident until the last
enhancement row that reads it, its last sweep, has passed it: MB (r, c) is
released once every job before the first job of that sweep that no longer needs
column c has finished reading. The intake holds ``base_ready`` and
``info_ready`` low while the next MB's slot still holds a base MB that is not
released. The last sweep of row r is 2r + 1 at ratio 2 (the last row of the
picture where 2r + 1 is past it) and 3j + 1 or 3j + 2 for rows 2j and 2j + 1 at
ratio 1.5.

6.2 Source rate
---------------

A base row must stay whole until its last sweep starts, so the next row has to
arrive during that one sweep. After a core reset, a memory test or a pause of
the source, the first base row fills an empty line buffer, and the first
enhancement row can go no faster than that base row arrives. That enhancement
row is timed from its first response (interface datasheet, section 5), so the
wait for the first base row is the enhancement layer's lag and lies outside the
slot. The reconstruction stage must therefore deliver, while ``base_ready`` is
high, one base MB every 190 cycles or faster at ratio 1.5 and every 253 cycles
or faster at ratio 2. These are the slowest source periods at which the
reference model keeps every enhancement row within the mode decision's
128-cycle slot, over two full-size pictures with requests back to back. The
first rows after such a start set both figures. Once running, sweep 3j + 1
alone would allow 205 cycles at ratio 1.5 (112 MBs of row 2j + 1 during 180
enhancement MBs of 128 cycles), and the seam into the next picture allows about
400 cycles at ratio 2. A slower source stretches the sweep beyond the slot,
which the ten tile slots cannot hide.

6.3 Requests
------------

Each accepted request is answered with the 24 beats of the oldest enhancement MB
not yet sent (the head MB), once it is complete in the tile buffers. A request
that names another MB is still answered with the head MB, with bit 13 of
``pred_flags`` set in all 24 beats, and sets REQUEST_ERROR. The block holds one
request beside the one it is answering.

7 Units and pipeline
====================

The units and their first cell estimates at ``LANES`` = 4 are listed below.

========================  =======================  ==========================  ======
Instance                  Module                   Memories                    Cells
========================  =======================  ==========================  ======
u_clock_reset             brayer_clock_reset       (none)                      100
u_intake                  brayer_intake            (none)                      2,000
u_line_buffer             brayer_line_buffer       u_lb_bank0 to u_lb_bank5    5,000
u_tracker                 brayer_tracker           u_mb_info                   6,000
u_texture_h               brayer_texture_h         (none)                      9,000
u_pingpong                brayer_pingpong          u_pingpong0, u_pingpong1    1,500
u_texture_v               brayer_texture_v         (none)                      9,000
u_residual                brayer_residual          (none)                      7,000
u_tile_buffer             brayer_tile_buffer       u_tile_texture,             3,000
                                                   u_tile_residual,
                                                   u_tile_residual_hi
u_output                  brayer_output            (none)                      3,000
u_regs                    brayer_regs              (none)                      2,500
u_mbist                   brayer_mbist             (none)                      3,000
========================  =======================  ==========================  ======

The interfaces between the units are fixed below so that the units can be
written and tested apart. Signal names are those of the RTL. Types are in
``rtl/brayer_pkg.sv``.

7.1 Picture configuration
-------------------------

``cfg_t`` holds RATIO, BASE_WIDTH, BASE_HEIGHT and ENH_HEIGHT. The register
unit drives ``picture_cfg`` (cfg_clk domain, read on clk). The intake copies it
one clk edge after it accepts the first beat or information word of a picture,
so a write completed on the accepting edge applies to that picture, and passes
the copy to the tracker as ``intake_cfg``. The tracker takes that copy when it
releases the first job of a picture, and every job carries the configuration of
its own picture, so a register write in mid-picture affects only later
pictures.

7.2 Intake to line buffer and tracker
-------------------------------------

Every input of both channels is registered at its pin, and the intake works
on the registered beat or word one cycle later. The intake computes each
word's bank and 11-bit bank address (slot x 16 plus the word's rank in its
bank) and sends it to the line buffer on ``lb_write_*`` (valid, bank, address,
39-bit data of 36 sample bits and the 3-bit tag at the top), which takes a word
in every cycle. It sends each information
word to the tracker on ``info_write_*`` (valid, 8-bit address n mod 256, 2-bit
data). The line buffer pulses ``lb_word_written`` for each word written into a
bank, counted from the registered write enables of the banks. The tracker counts those pulses, so base MB n is resident once
96 x (n + 1) words have been written and its information word is stored. The
tracker drives ``base_allowed`` and ``info_allowed``, high while the intake may
accept the next beat and the next information word. The intake registers them
into ``base_ready`` and ``info_ready``.

7.3 Line buffer read ports
--------------------------

The line buffer has two read ports, port 0 for the texture pass and
port 1 for the residual path. A request reads up to three words, each named by
slot, index and column phase (``mb_x mod 3``). Port 1 also carries each
word's bank as a one-hot select (``rd1_bank_select``), zero for a word that is
not read. Port 0 is accepted
while no bank's write queue is full. Port 1 is accepted when none of its banks
has a full write queue or is asked for by port 0 in the same cycle, whether
port 0 is accepted or waits. The data of
an accepted request is valid, with ``rd<p>_data_valid`` high, in the cycle that
starts ``LB_READ_LATENCY`` = 3 edges after the accepting edge, in request order.

A word of the intake waits in its bank's write queue of two words and is
written in the first cycle without a read of that bank. A full queue writes its
oldest word ahead of both ports, and the intake's next word takes the freed
entry on the same edge, so the intake is never held by the banks. Port 0 waits
for any full queue, not only its own banks, to keep the bank map out of the
horizontal pass's next read state.

7.4 Jobs
--------

The tracker releases enhancement MBs as jobs (``job_t``), in raster order, to
the texture pass, the residual path and the output stage, each on its own
valid/ready channel. A job is released when all base MBs it needs are resident,
fewer than ten jobs are between release and the end of their last prediction
beat, and all three channels are ready. The job names the enhancement MB, its
picture configuration, its tile slot (job number mod 10), the slot and position
of its first needed base MB, the intra and 8x8-transform flags of the up to six
base MBs it needs, and the eight availability flags. Each path pulses
``*_read_done`` when the line buffer has accepted its last read of a job. The
tracker releases base MBs once both paths are done with a job.

7.5 Tile buffer and output
--------------------------

The vertical texture pass and the residual path each deliver ``LANES`` samples a
cycle with their tile slot and flattened sample index, and pulse ``*_mb_done``
in the cycle after the one that holds sample 383 of an MB. The tile buffer
assembles 16-sample words and writes them at slot x 24 + beat. Each of the two
paths has its own read port into the output stage, and writes win over reads on
each. The output stage reads the head MB's words ahead into a short buffer as
soon as both paths have finished it, so a request for a complete MB sees its
first beat within the latency of section 9. A new answer starts only once the
last beat of the previous one has left the prediction port. After the last beat of an MB the output stage pulses
``tile_free`` to the tracker.

8 Memories
==========

The twelve macros are the platform's fakeram views. They have typical timing
only (read data 218 ps after the clock, setup and hold 50 ps), so they are timed
with a 10% derate and every figure that rests on them is an estimate. The
platform ships no model for ``fakeram7_64x256``, and the shipped models of the
others OR a write into the old word, so the project has its own simulation
models of all four in ``tb/models``.

=============================  ==================  ==========  ======================================
Instances                      Macro               Words x     Use
                                                   bits
=============================  ==================  ==========  ======================================
u_lb_bank0 to u_lb_bank5       fakeram7_2048x39    2048 x 39   Line buffer, one beat and its tag a word
u_mb_info                      fakeram7_256x32     256 x 32    Base MB information, address n mod 256
u_pingpong0, u_pingpong1       fakeram7_64x256     64 x 256    Horizontal results, 16 x 16 bits a word
u_tile_texture                 fakeram_256x128     256 x 128   16 texture samples a word
u_tile_residual                fakeram_256x128     256 x 128   Residual samples, bits 127:0 of a beat
u_tile_residual_hi             fakeram7_256x32     256 x 32    Residual bits 143:128 of a beat
=============================  ==================  ==========  ======================================

Each macro sits in a wrapper (``brayer_sram_2048x39``, ``brayer_sram_256x32``,
``brayer_sram_64x256``, ``brayer_sram_256x128``) that holds the BIST
multiplexer with its registered select and the BIST comparator, which raises a
sticky fail flag when a read returns other than the background bit.

8.1 Line-buffer bank map
------------------------

A base MB is 96 words, and each slot takes exactly 16 words in each of the six
banks, at address slot x 16 + position. The bank of a word follows from its
global 4-sample column g, so that the horizontal pass can read three
neighbouring words of one line from three banks in one cycle.

=============  ======================  =================================================
Plane          Column g                Bank
=============  ======================  =================================================
Luma, line l   4 x mb_x + c, c 0 to 3  (g + s[l]) mod 6, s = 0 1 2 3 4 5 0 1 2 3 4 5 0 3 0 3
Cb, line l     2 x mb_x + c, c 0 or 1  (2g + t[l]) mod 6, t = 0 0 1 1 2 2 2 2
Cr, line l     2 x mb_x + c, c 0 or 1  (2g + t[l]) mod 6, t = 3 3 4 4 5 5 5 5
=============  ======================  =================================================

The bank depends on mb_x only through mb_x mod 3, the column phase. The position
of a word in its bank is its rank among the words of the same MB in that bank,
in beat order. The reference model checks, for all three column phases, that
every bank holds exactly 16 words of an MB and that any three neighbouring words
of a line, across MB edges too, lie in three banks.

9 Throughput and latency
========================

An enhancement MB has 384 samples in each path, so ``LANES`` lanes give one MB
every 384 / ``LANES`` cycles (96 at 4). Lanes take consecutive samples of the
flattened order, and 4 divides 384, so each MB takes exactly 96 cycles and MBs
follow each other without a gap. The vertical texture pass and the residual path set the
rate. The horizontal pass produces at most 12 luma and 7 chroma intermediate
lines an MB after the lines are clamped to the texture row, which is 304
samples and 76 cycles at 4 lanes. It starts an MB only when the vertical pass
releases a ping-pong buffer, at cycle 95 of the MB that the vertical pass is
reading, and at ratio 1.5 and 4 lanes the 19 lines are written by cycle 81 of
the next MB. The vertical pass decides at cycle 84 whether the next buffer is
full, and its first reads of that buffer fall in cycles 85 to 95, so the next
MB follows without a gap.

The latency from a request to the first prediction beat, for an MB already in
the tile buffers, is budgeted in the table below from the edge that accepts the
request. The limit is 8 cycles.

=====  ======================================================
Cycle  Step
=====  ======================================================
0      Request captured in the port register
1      Request compared with the head MB
2      First beat moved from the read-ahead buffer to the port
3      ``pred_valid`` high with the first beat
=====  ======================================================

10 Clocks, resets and modes
===========================

10.1 Clocks
-----------

All logic runs on one clock tree from port ``clk``. The clocks of each mode are
listed below.

==========  ==============================================  ========  ======================
Clock       Source                                          Period    Modes
==========  ==============================================  ========  ======================
clk         Port clk                                        1.0 ns    func, mbist, capture
cfg_clk     Clock gate on clk, enabled every other cycle    2.0 ns    func, mbist, capture
scan_clk    Port clk                                        10 ns     shift
==========  ==============================================  ========  ======================

The divider is one flip-flop, ``phase``, that toggles on every clk edge. The
clock gate is enabled while ``phase`` is high, so cfg_clk rises at the end of
every core cycle in which ``cfg_phase`` (the ``phase`` register) is high. Only
while both resets are asserted is ``phase`` held at 0 and the gate held open,
so the configuration registers see clock edges during their reset and
``cfg_phase`` is known when the resets end.

10.2 Resets
-----------

Each reset pin is asynchronous and must stay low for at least four clk cycles.
It is synchronized by two flip-flops on clk. The second stage clears the ready
port registers behind it, and a third register, one cycle later, resets the
logic. So a ready port falls one cycle before the logic behind it enters reset
and rises one cycle after the logic has left it. The first stage feeds only the
second. The configuration reset's third register is clocked by cfg_clk, so the
configuration logic sees its reset on at least two cfg_clk edges.

A core reset alone clears the datapath, the line-buffer and tile occupancy and
the request count, and holds ``base_ready``, ``info_ready`` and ``req_ready``
low and ``pred_valid`` low. The configuration registers keep their values, and
``cfg_phase`` keeps its rhythm. The next base beat starts a new picture.

A configuration reset alone clears the registers to their reset values and
holds the AXI4-Lite ready and valid outputs low. The divider and the gate keep
running, so ``cfg_phase`` keeps its rhythm. A picture in flight keeps its
latched configuration.

10.3 Memory BIST
----------------

Writing 1 to BIST_CONTROL.START runs a March C- test of all 12 SRAMs at speed,
with backgrounds of all zeros and all ones. Where S is the clk edge at which
START becomes 1, the core ready ports fall at S + 2 and the datapath takes its
reset at S + 3, so a picture in flight is dropped. The SRAM wrappers switch to
the BIST engine for the test and back after it. The test ends at edge E,
S + 20,484, when BIST_RESULT is set, so the 20,484 cycles run to
BIST_RESULT.DONE. IRQ_STATUS.BIST_DONE follows at the next cfg_clk edge,
S + 20,486. The datapath leaves reset one edge after E, and the ready ports
rise at E + 3, so the first transfer is taken at E + 4.

10.4 Modes
----------

The four modes are set from the test pins and the BIST register.

========  ===========  =========  ============  =================================
Mode      test_mode    scan_en    BIST active   Clocks
========  ===========  =========  ============  =================================
func      0            0          0             clk, cfg_clk
mbist     0            0          switching     clk, cfg_clk
shift     1            1          0             scan_clk, clock gates open
capture   1            0          0             clk, cfg_clk, at speed
========  ===========  =========  ============  =================================

11 Design for test
==================

Every flip-flop is a scan flip-flop (SDFH) in one of 16 chains, stitched by
location after global placement. Each ``scan_in`` and ``scan_out`` passes
through an AND with ``scan_en`` at its pin, so the test pins are constant in
func, mbist and capture and are timed only in shift. Every clock gate's test
enable is ``scan_en``. With ``test_mode`` high the reset synchronizers are
bypassed, so the tester drives the resets from the pins. SDFH has only an
inverted output, so each chain inverts at every stage.

12 Floorplan
============

The block is a rectangle about 1.25 times taller than wide. Its outline comes
from the cell area after scan, clock tree and repair, plus 26,945 um2 of
macros, at 53% utilization over the core less the keep-out. Utilization counts
standard cells, taps and macros. The core is 4,444 sites by 1,111 rows
(239.976 x 299.970 um), inside a margin of eight rows (2.16 um) on every side,
so the die is 244.296 x 304.290 um. The outline is fixed at the RTL freeze.

A 45 x 45 um keep-out at the north-east corner of the die holds the process
monitor. It carries a placement blockage and routing blockages on M1 to M9, so
it has no cells, wires, pins or bumps, and the rows stop at its west edge.

The floorplan follows the data flow from west to east, as the sketch shows
(north up).

::

    +-----------------------------------------------------------+----------+
    | B0 |c0| B1 | B2 |c1| B3 | B4 |c2| B5 |                     | keep-out |
    | MY |  | R0 | MY |  | R0 | MY |  | R0 |  vertical pass      +---+------+
    |  line buffer, six 20.33 x 166.6 um    |  residual lanes     |   | port |
    | west pins: base_*, info_*             |                     | T | regs |
    +---------------------------------------+                     | R | east |
    | intake | horizontal pass  | PP0 | PP1 |                     | H | pins |
    | tracker, u_mb_info | residual readers |                     |   |      |
    +---------------------------------------+---------------------+---+------+
    | clock and reset, AXI4-Lite registers, memory BIST                      |
    +------------------------------------------------------------------------+
      south pins: axi_*, cfg_*, clk, rst_n, cfg_rst_n, scan_*, test_mode

The macros are placed by the floorplan script from their sizes, and their
places are listed below in core coordinates, rounded up to the site and row
grid.

=====================  ================  ======  ===========================================
Instances              Macro             Orient  Place
=====================  ================  ======  ===========================================
u_lb_bank0, 2, 4       fakeram7_2048x39  MY      North edge, left bank of each pair
u_lb_bank1, 3, 5       fakeram7_2048x39  R0      North edge, right bank of each pair
u_pingpong0            fakeram7_64x256   MY      South of the banks, 11 um below them
u_pingpong1            fakeram7_64x256   R0      Beside u_pingpong0, across a channel
u_tile_texture         fakeram_256x128   MY      East stack, top, 3 um below the keep-out
u_tile_residual        fakeram_256x128   MY      East stack, below u_tile_texture
u_tile_residual_hi     fakeram7_256x32   MY      East stack, bottom
u_mb_info              fakeram7_256x32   MY      West edge, 40.5 um above the core's south
=====================  ================  ======  ===========================================

The six line-buffer banks stand along the north edge as three facing pairs.
The left bank of a pair is mirrored, so both banks' pins face a shared channel
of 16.2 um that holds their read registers, write buffers and hold buffers. The
pairs stand 2 um apart. With each bank's width rounded up to the site grid
(20.358 um), the line buffer is 3 x (2 x 20.358 + 16.2) + 2 x 2 = 174.7 um wide
and ends west of the keep-out. The read-data pins lie in the lower
part of each bank, so the horizontal pass sits directly south of the banks,
with the ping-pong pair at the east end of that band. The tile buffers stand
along the east edge below the keep-out with their pins facing east, and a
20 um strip between them and the east pins holds the prediction port
registers. The vertical pass and the residual lanes sit between the line
buffer band and the tile stack. The configuration logic sits along the south
edge beside the clock pin.

Pins are placed by edge on M4 (east and west) and M5 (south). The west edge
carries the base and information ports between the tracker memory and the
line buffer, the east edge carries the request and prediction ports beside the
tile stack and below the keep-out, and the south edge carries the AXI4-Lite,
clock, reset, phase and test pins. No pin is placed on the north edge. Rows in
the channels are tapped by the end caps, which are tap cells on ASAP7, and
taps stand every 25 um along each row.

Signals are routed on M2 to M7 and the supply grid uses M1, M2, M5, M8 and M9.

13 Power grid and IR drop
=========================

Standard cells draw from M1 and M2 rails on every row. M5 straps (0.12 um wide,
5.4 um pitch) tie the rails to the SRAMs' M4 supply pins, and a mesh on M8
(horizontal) and M9 (vertical), 1.6 um wide at a pitch of 21.6 um on M8 and
10.8 um on M9, carries the supply from the bumps. Every layer of the grid stops
at the keep-out's edge. The M5 straps meet the M8 straps through via stacks of
at most eight rows of cuts at a 78 nm pitch, so that the stacks' M6 pads stay
within M6's 640 nm maximum width. Run r06 measured a static drop of 2.18% on
VSS and 1.83% on VDD at peak power (an estimate, on the fakeram views).

Bumps stand on a 50 um grid at (25 + 50i, 25 + 50j) um from the die's
lower-left corner, VDD where i + j is even and VSS where it is odd. A site whose
16 um pad would overlap the keep-out is omitted, which removes only the VSS
site at (225, 275) next to the east-edge output stage, so the block has 15 VDD
and 14 VSS bumps. The M9 pitch is smaller than a pad less one strap, so every
pad covers at least one M9 strap of its own net. A bump feeds its net where
those straps run under its pad. ``scripts/bump_sources.tcl`` reads the straps
from the grid and writes the feed points, 2 um apart along each strap under
each pad, into the sign-off configuration (``signoff/brayer_ilp.bumps.toml``).

The limit is a static drop of 3% of the supply at 1.25 times peak power on each
rail. Static drop is linear in current, so the limit at peak power is
3 / 1.25 = 2.4%. Peak power is the power of the workload run (alternating intra
and inter base MBs of noise, requests back to back from the first to the last),
averaged from its first prediction beat to its last, with 2.5 mW for each
2048x39 bank and 1.5 mW for each other SRAM, every macro taken as active. The
fakeram Liberty carries its own clock energy, so power and IR runs read a
run-time copy without internal power (``make macro-views``), and the assumed
figures replace the model's.

14 Size and freeze
==================

14.1 Size
---------

``LANES`` is set at the first synthesis within 3 to 6, to bring the
synthesized logic cells nearest 50,000, and is 4. Three lanes would take 128
cycles an MB, the whole slot, so the window at the minimum source rate would not
hold. Five lanes do not divide 384, so an MB would take 77 cycles, not 76.8. At
six lanes the horizontal pass has no cycle to spare for a line-buffer wait
(section 14.3, change 19). The top stops at elaboration on any value but 4.
Hold buffers at the SRAM inputs and the clock tree are
counted apart from the synthesized cells. Room is left at each macro's pin edge
for up to five hold buffers an input. The SRAM clock pins are hung on the
register tree after clock tree synthesis, which roughly halves those buffers.
SLVT cells stay at or below 35% of all cells.

The first estimate of about 50,000 cells was low. At ``LANES`` = 4 the flat
synthesis of the RTL of release 1.4 has 62,734 logic cells (run r13,
sign-off size check), under the ceiling of 1.5 times the plan. The count of
each unit, from a mapping of the same RTL with hierarchy kept (``make
unit-cells``, RVT cells without scan, 60,045 cells in all), is listed below
against the first estimate.

=====================  ===============  ==============
Unit                   First estimate   Mapped cells
=====================  ===============  ==============
Residual upsampler     7,000            11,561
Texture vertical       9,000            10,627
Texture horizontal     9,000            9,681
Line buffer            5,000            7,538
Output                 3,000            6,229
Tracker                6,000            4,941
Tile buffers           3,000            3,242
Intake                 2,000            1,234
SRAM wrappers (12)     none             3,516
Ping-pong buffer       1,500            916
Registers              2,500            360
Memory BIST            3,000            177
Clock and reset        100              23
=====================  ===============  ==============

The estimate was low in the three datapath units, which hold 54% of the cells,
because it left out the multiplexers that pick each lane's four taps from wide
sample windows and the window registers that feed them (run r01). The output
stage's 290-bit beat selection and the SRAM wrappers' BIST multiplexers were
also left out. Registers and memory BIST came out far smaller than estimated.

14.2 RTL freeze
---------------

The RTL is frozen at the state of run r04b (``LANES`` = 4). After the freeze
an RTL change needs a reason from a report, a review or a failing test.

The frozen outline follows from the cell area of run r04b after the clock
tree, hold repair and global route. Standard cells and taps take 9,971 um2,
and the macros 26,945 um2. The keep-out covers 42.84 x 42.84 = 1,835 um2 of
the core. At 53% over the core less the keep-out, the core needs
(9,971 + 26,945) / 0.53 + 1,835 = 71,488 um2, which at an aspect of 1.25 is
239.1 x 298.9 um. The outline of runs r02 to r04 is 0.35% larger in each
direction and is kept as the frozen outline, listed below.

========================  ================================
Item                      Frozen value
========================  ================================
Core                      239.976 x 299.970 um (4,444 sites by 1,111 rows)
Die                       244.296 x 304.290 um, 74,337 um2
Utilization               52.1% over the core less the keep-out (run r04b, placed)
========================  ================================

14.3 Changes after the freeze
-----------------------------

Each RTL change after the freeze is listed below with the report that called
for it.

====  ==========================================  ==========================================
No.   Change                                      Reason
====  ==========================================  ==========================================
1     A keep attribute on each SRAM wrapper's     Sign-off run r05 timed mbist and capture
      BIST select register, so that synthesis     setup at -1,707.7 ps at SS from the one
      keeps the 12 registers apart.               select flop that synthesis had kept, which
                                                  drove the multiplexers of all 12 SRAMs.
2     The line buffer's pending and SRAM          The rtl check of run r05 paired 22
      address registers are packed arrays, so     registers and 11 SRAM address pins with
      that synthesis infers no memory from them.  the wrong RTL registers: synthesis had
                                                  mapped each array as a memory of three
                                                  22-bit rows, named by row.
3     A keep attribute on the horizontal          The same check found 47 of their
      texture pass's lane registers of stages     registers without a partner in the
      1 to 3.                                     netlist, as synthesis had merged equal
                                                  lanes.
4     A register stage at the pins of the base    The placed timing of run r02b ran from
      sample and information channels, a          ``base_valid`` through the skid buffer
      second spare beat in the skid buffer,       into the line buffer's write address
      and base_ready and info_ready held low      (-133.4 ps at ideal clocks), against the
      one cycle longer after an MB's last beat    interface datasheet's rule that every
      and after each word.                        port with a budget is registered at its
                                                  pin.
5     The bits that the arithmetic fixes are      Routed run r08 had twelve scan flops
      written as constants: six window select     whose D input was tied to a constant,
      bits of the horizontal pass, three          each driven by a tie cell that the
      coefficient bits of the vertical pass and   electrical ECO pass had put beside it.
      lane 0's window offset in the residual
      unit. They are found at elaboration for
      every LANES.
6     The keep attributes of change 3 are         A flop that holds a copy serves no
      removed. Lane registers that held equal     function. The copies are now one
      values are one register that the lanes      register, so synthesis has nothing to
      read, and the horizontal pass's tag and     merge.
      line entry arrays are packed, so that
      synthesis adds no copy of their address
      registers.
7     The intake works out each word's bank and   Placed timing of r09's RTL was -144.3 ps
      bank address beside its skid buffer and     at ideal clocks, from the intake's word
      passes them to the line buffer in place     index through the bank map and the
      of slot, index and column phase.            pending flag select back to the intake's
                                                  enables (make check-placed).
8     The line buffer counts written words from   The same placed report gave -75.7 ps from
      its registered write enables, one cycle     the horizontal pass's read request
      later than before.                          through the read arbitration into the
                                                  written-word count.
9     The vertical pass registers its tap         The same report gave -55.2 ps on 25 tap
      select (line table entry and column         registers, from the sequencer's phase
      group) from the sequencer's next state.     through the line table into the tap
                                                  multiplexer's select.
10    The horizontal pass registers its line      The same report gave -50.5 ps from the
      buffer read words from its next read        pass's read line through the window
      state.                                      table and the bank map into the SRAM
                                                  address registers.
11    The residual unit registers each column's   Placed timing of r10's RTL was -65.3 ps
      base line and line difference in a stage    at ideal clocks, from the residual unit's
      of its own, one cycle ahead of the          window register through the line swap,
      vertical step's product and sum. Its        the difference, the product and the sum
      results are one cycle later.                into ``column_value``.
12    The residual unit registers a one-hot       A placed trial of change 11 (run r10's
      bank select with each read word of port     record) gave -117.4 ps at the enables
      1. The line buffer takes port 1's ready     of the six banks' data registers (234
      and its bank choice from those selects,     endpoints), which wait for the bank map
      and its SRAM address and data registers     of the read words and the port 1 ready.
      load in every cycle.                        Port 0 keeps its decode in the line
                                                  buffer, because selects registered by
                                                  the texture pass put the bank map into
                                                  its next read state (-191.5 ps in run
                                                  r11's first trial).
13    The vertical pass registers the radix-4     A placed trial of changes 11 and 12 (run
      digits of its tap coefficients in place     r11's record) gave -100.3 ps from the
      of the coefficients. Digit bits that no     coefficient registers, which fan out to
      phase changes are constants, as in change   50 loads, through the digit decode into
      5.                                          the products of the four lanes.
14    Ratio 1.5 positions take d = -3, 8, 19      With PICTURE at ratio 1.5, BASE_WIDTH 2,
      (section 5.2) in the position function      BASE_HEIGHT 1 and ENH_HEIGHT 2, texture
      and in the residual unit's offset table,    sample 37 of MB (0, 0) (luma line 2,
      as ITU-T H.264 Annex G gives them.          column 5) was 79 from phase 2, where the
                                                  standard's position 19 gives 78 from
                                                  phase 3. Every column and line with
                                                  x mod 3 = 2 differed, in both paths.
15    An AXI4-Lite transfer needs valid as well   A write to BIST_CONTROL.START whose
      as ready on its edge.                       valids the master withdrew in its own
                                                  reset (cfg_rst_n), while the readies
                                                  were high, was answered and carried
                                                  out, and the memory test held the core
                                                  readies low for 4 cycles and reset the
                                                  datapath without a core reset.
16    Each line-buffer bank has a write queue     On a 120 x 2 base picture with no
      of two words in place of one pending        requests, the first 128 base MBs took
      word (section 7.3).                         13,611 cycles, with base_ready low for
                                                  1,068 cycles in runs of 2 and 3 while
                                                  the first jobs read the banks, against
                                                  96 beats in 98 cycles (interface
                                                  datasheet section 3).
17    The vertical texture pass decides at        At ratio 1.5, LANES 4, BASE_WIDTH 120,
      cycle 84 of an MB, not 80, whether the      BASE_HEIGHT 4 and ENH_HEIGHT 6, with the
      next ping-pong buffer is full, and reads    source at one beat a cycle and requests
      the low column groups of that buffer in     back to back, the block gave 101.1
      cycles 85 to 91 (section 9).                cycles an MB after the first row. Rows
                                                  3j and 3j + 2 took 104.45, because the
                                                  next buffer was full only at cycle 82,
                                                  and the vertical pass stopped for 17
                                                  cycles on every other MB.
18    A full line-buffer write queue writes its   With the source at one beat a cycle and
      oldest word ahead of both read ports, and   requests back to back, base_ready fell
      the intake's next word takes the freed      inside base MBs with base_valid high
      entry on the same edge. Port 0 waits        while the jobs read the banks: for 118
      while any queue is full. The intake loses   cycles in 59 runs of two in test=minrate,
      its skid buffer and ``lb_write_ready``      and for two cycles in the workload and
      (section 7.3).                              in test=core_reset (release 1.3 RTL).
19    ``LANES`` is 4, and the top stops at        At LANES 5 every enhancement row took
      elaboration on any other value (section     77.00 cycles an MB against 384 / 5 =
      14.1).                                      76.80, because an MB takes a whole
                                                  number of cycles. At LANES 6 with change
                                                  18, ratio 1.5 pictures of 120 x 4 and
                                                  120 x 8 base MBs took 64.52 and 65.13
                                                  cycles an MB over the worst row against
                                                  64. Three- and four-word queues gave
                                                  64.00 there but 64.08 on the 8 x 4
                                                  picture of test=ratio15.
====  ==========================================  ==========================================

15 Verification
===============

The reference model (``model/brayer_model.py``) is bit-exact for texture,
residual and flags, and checks the bank map and the window accounting. It
writes the testbench's vectors into ``tests/cases``. The self-checking testbench
compares every prediction beat against those vectors.
