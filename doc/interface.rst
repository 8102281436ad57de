Interface
=========

The sensing burst processor (SBP) takes the sample streams of four receive
chains and a command stream, and sends one range-Doppler report for every
frame of 16 bursts. This manual gives everything that is seen at the ports of
``sbp_top`` and of the partition ``sbp_part``, fully enough to verify the
block from. Arithmetic that the ports expose (correlation, clutter filter,
Doppler transform, magnitude) is defined in the specification, section
Datapath arithmetic.

Ports of ``sbp_top``
--------------------

=====================  =========  ==============  =========================================
port                   direction  clock           function
=====================  =========  ==============  =========================================
``smpN_clk``           in                         sample clock of chain N (N = 0 to 3)
``smpN_rst_n``         in         async           reset of chain N's sample side
``smpN_data[63:0]``    in         ``smpN_clk``    four samples a cycle
``smpN_trn``           in         ``smpN_clk``    first cycle of a burst
``core_clk``           in                         core clock
``core_rst_n``         in         async           core reset
``cmd_valid``          in         ``core_clk``    command word offered
``cmd_data[31:0]``     in         ``core_clk``    command word
``cmd_ready``          out        ``core_clk``    command word taken
``rpt_valid``          out        ``core_clk``    report beat offered
``rpt_data[63:0]``     out        ``core_clk``    report beat
``rpt_last``           out        ``core_clk``    last beat of a frame
``rpt_ready``          in         ``core_clk``    report beat taken
``scan_en``            in                         scan shift enable
``scan_in[23:0]``      in         chain clock     scan chain inputs
``scan_out[23:0]``     out        chain clock     scan chain outputs
=====================  =========  ==============  =========================================

``core_clk`` runs at up to 1.0625 GHz and each ``smpN_clk`` at up to
880 MHz. ``core_clk`` must run no slower than any ``smpN_clk``, because a
chain's FIFO delivers one word a core cycle. The five clocks are
asynchronous to each other. A transfer on the command or report stream takes
place at a rising edge of ``core_clk`` at which both valid and ready are
high. Once asserted, ``rpt_valid`` stays high and ``rpt_data`` and
``rpt_last`` stay unchanged until the beat is taken. ``cmd_valid`` may rise
and fall at any edge.

Scan chains 5N to 5N+4 run through partition N (chains 5N to 5N+3 on
``core_clk``, chain 5N+4 on ``smpN_clk``), and chains 20 to 23 through the
spine on ``core_clk``. ``scan_en`` must be low in functional operation.

Sample input
------------

Every cycle of ``smpN_clk`` carries four samples of chain N. Sample k
(k = 0 to 3) lies in bits 16k+15 to 16k of ``smpN_data``, with I in the
lower byte and Q in the upper byte, both two's complement. Sample 0 is the
earliest. The samples are numbered as chips in arrival order, so the chip
index advances by four every cycle.

``smpN_trn`` high marks a cycle whose sample 0 is the first chip of a burst
(the marker chip). A burst carries four beams of 256 chips each. Each beam's
training field is Ga128 followed by Gb128, as in IEEE 802.11ad, clause 21.11,
transmitted on I and Q.

The input never stalls. Samples must keep flowing for at least 340 cycles
after a marker, because the last window tap of a burst lies up to 1,278
chips after its marker chip and reaches the window only when six more words
have followed it through the FIFO.

Range window
^^^^^^^^^^^^

Lag t of beam b (b = 0 to 3) is the CIR sample at chip 256b + 255 + t after
the marker chip. The window keeps lags o to o + 63 of every beam, where o is
the register ``RANGE_OFFSET``. Window tap i (i = 0 to 63) of beam b is
therefore CIR[m + 256b + 255 + o + i], with m the marker chip.

Burst acceptance
^^^^^^^^^^^^^^^^

During acquisition a partition writes 16 bursts into history slots 0 to 15
in arrival order. A burst reserves its slot at its marker and is complete
when its last window tap is written. Valid cycles below are core cycles in
which a sample word leaves the chain's FIFO, so they count sample words.

====================================================  ==============================================
event at the marker or during a burst                 outcome
====================================================  ==============================================
marker, history accepting, no burst younger           new burst in the next free slot
than 256 valid cycles
marker within the first 256 valid cycles of the       the younger burst is dropped and counted, and
youngest burst                                        the new burst takes its slot
marker 256 or more valid cycles after the youngest    the older burst finishes its window tail and
burst's marker                                        the new burst takes the next slot
marker while 16 slots are reserved, or outside        not written, counted as a drop
acquisition (idle, readout, or a chain left out of
``CHAIN_ENABLE``)
abort in the FIFO word or a reset of either side of   every burst in progress is dropped and
the chain's FIFO                                      counted, and the next burst rewrites the
                                                      lowest dropped slot
STOP, or the start of a frame                         bursts in progress are dropped without
                                                      being counted and the history is emptied
====================================================  ==============================================

Because the window of beam 3 ends at chip 1,278 and the next burst's first
window starts 1,279 chips after its own marker, bursts that arrive back to
back (a marker every 256 valid cycles) never write in the same cycle.
A marker on the same word as an abort drops the bursts in progress first and
then starts a new burst. The interrupt rule comes before the slot limit, so
a marker within the first 256 valid cycles of the sixteenth burst drops that
burst and takes slot 15 again.

Clutter background
^^^^^^^^^^^^^^^^^^

Each partition holds a background B for every tap of every beam. After a
core reset, and after a CLEAR command has taken effect, the backgrounds are
marked for loading. While they are marked, every burst loads B with its CIR
and writes the CIR itself into the history. The mark is removed only when a
burst that loaded has completed all four beams, so a burst dropped part way
through its load leaves the mark in place and the next burst loads again.
Otherwise each tap writes the residue CIR - B and moves B towards the CIR by
a fraction 2^-k, where k is the register ``CLUTTER_SHIFT``. Whether a burst
loads is decided at its marker.

Group g of beam b (taps 4g to 4g + 3) updates the background on the word
that carries its last chip, 64 + (o + 2) / 4 + 64b + g words after the
marker. A burst dropped by a marker or an abort has updated the groups of
earlier words, not the group of the word that drops it. After a reset of
the sample side, a group whose last chip lies in the 16 words taken before
the assertion may or may not have updated it.

Command stream
--------------

Commands arrive as packets of 32-bit words. A packet is a header word,
COUNT data words and a check word.

Header word
^^^^^^^^^^^

=======  ==========  =====================================================
bits     field       value
=======  ==========  =====================================================
31:24    SYNC        0xA7
23:20    OPCODE      see the opcode table
19:15    COUNT       number of data words, 0 to 16
14:8     reserved    must be 0
7:0      ADDR        first register address for WRITE, else 0
=======  ==========  =====================================================

======  ==========  ===========  ===============================================
opcode  name        COUNT        action
======  ==========  ===========  ===============================================
0x1     WRITE       1 to 16      writes the data words to ADDR, ADDR + 1, ...
0x2     START       0            starts a frame
0x3     STOP        0            stops acquisition, see Frame states
0x4     CLEAR       0            marks the clutter backgrounds for loading at
                                 the next frame start
======  ==========  ===========  ===============================================

Check word
^^^^^^^^^^

The check word follows the last data word (or the header, if COUNT is 0).
Starting from c = 0xFFFFFFFF, each word w of the header and the data, in
order, updates c to rotate_left(c, 1) XOR w. The check word must equal the
final c. A START packet is therefore 0xA7200000 followed by 0x58DFFFFF, and a
WRITE of 0x40 to ``RANGE_OFFSET`` is 0xA7108002, 0x00000040, 0xB1DEFFBA.

Framing and errors
^^^^^^^^^^^^^^^^^^

A word is a valid header when SYNC is 0xA7, the reserved bits are 0, the
opcode is known, COUNT suits the opcode, ADDR is 0 for an opcode other than
WRITE, and for WRITE every address from ADDR to ADDR + COUNT - 1 is a
register. A WRITE whose data puts ``RANGE_OFFSET`` above 192 fails as a
whole.

The decoder commits a packet only when its check word matches. A WRITE
updates the staged registers in that cycle, and nothing of a failed packet
is written. After a core reset the decoder searches for a header: it
examines every word in turn and discards words that are not valid headers
without counting them. After a good packet it expects the next word to be a
header.

Each of these counts one error and starts a search:

- a word that is not a valid header where a header is expected;
- a word with SYNC 0xA7 that is not a valid header, found while searching;
- a check word that does not match;
- a WRITE whose data would set a field out of range.

A search after a failed packet resumes at the word that follows that
packet's header. Words already taken as its data or check word are examined
again, in order, before new words are taken, so a good packet that a
truncated packet swallowed is still found. While the decoder examines words
again, ``cmd_ready`` is low. At all other times outside a core reset and the
three cycles after it, or four when its release falls close to a
``core_clk`` edge, ``cmd_ready`` is high.

Registers
^^^^^^^^^

A register write is staged when its packet commits, and the staged value
takes effect at the next frame start. A packet commits in the second
``core_clk`` cycle after its check word is taken, or later while earlier
words are examined again. A write committed in the cycle in which a frame
starts takes effect at the following frame start. Bits above a register's
field are ignored.

=======  ===================  ======  =======  ==========================================
address  register             bits    reset    function
=======  ===================  ======  =======  ==========================================
0x00     ``MODE``             0       0        1 restarts acquisition after every readout
0x01     ``CHAIN_ENABLE``     3:0     0xF      chains that take part in acquisition
0x02     ``RANGE_OFFSET``     7:0     0        window offset o, 0 to 192
0x03     ``CLUTTER_SHIFT``    2:0     3        clutter filter shift k
0x04     ``MAGNITUDE_SHIFT``  4:0     5        right shift of the magnitude
=======  ===================  ======  =======  ==========================================

Frame states
------------

======================  =====================================================
state                   behaviour
======================  =====================================================
IDLE                    no acquisition; histories keep their contents
ACQUIRE                 every enabled chain collects 16 bursts
READOUT                 the report of the frame is sent
======================  =====================================================

A frame starts in the cycle in which a START commits in IDLE, or at the end
of READOUT when ``MODE`` is 1 and no STOP is pending. At the start the
staged registers take effect, the histories are emptied, a pending CLEAR
marks the backgrounds, and the frame number advances (the first frame after
reset is frame 0). ACQUIRE ends when every chain of ``CHAIN_ENABLE`` holds
16 complete bursts, and READOUT ends with the report's last beat, as below.
A chain left out of ``CHAIN_ENABLE`` is not waited for and its beams are
reported as zero.

With samples flowing, ACQUIRE ends and the header is offered within eight
``smpN_clk`` cycles plus 48 ``core_clk`` cycles of the edge that takes the
sample word carrying the last window tap of the last burst to complete.
A frame's READOUT ends, and in continuous mode the next frame starts, in the
cycle after its last beat is taken. A START committed in that cycle has no
effect, and a STOP committed in it prevents the restart.

A frame with no chain in ``CHAIN_ENABLE`` acquires nothing. Its ACQUIRE ends
within 16 ``core_clk`` cycles of the frame start, and its header is offered
within 18. Its READOUT sends a whole report: a header with CHAINS 0 and
4,096 data beats of zero, the last with ``rpt_last``. With ``MODE`` = 1 such
frames follow one another, whenever the previous report's last beat is
taken, until a STOP.

==========  ==================  ===========================================
command     in state            outcome
==========  ==================  ===========================================
START       IDLE                frame starts
START       ACQUIRE, READOUT    no effect
STOP        IDLE                no effect
STOP        ACQUIRE             bursts in progress are dropped, histories
                                emptied, IDLE in the next cycle
STOP        READOUT             the frame's report is completed, then IDLE
                                whatever ``MODE`` holds
CLEAR       any                 takes effect at the next frame start
==========  ==================  ===========================================

A STOP in READOUT never cuts a report short, so every report that has begun
ends with ``rpt_last`` and holds data of one acquisition only.

Report stream
-------------

Each frame sends one header beat followed by 4,096 data beats, and
``rpt_last`` is high on the final data beat.

Header beat
^^^^^^^^^^^

=======  ============  =====================================================
bits     field         value
=======  ============  =====================================================
63:48    FRAME         frame number, wrapping at 16 bits
47:32    ERRORS        command errors since the previous header or reset,
                       saturating at 0xFFFF
31:16    DROPS         bursts dropped in all chains since the previous
                       header or reset, saturating at 0xFFFF
15:12    CHAINS        ``CHAIN_ENABLE`` of the frame
11       reserved      0
10       FULL_SCALE    1 if a bin of a data beat taken since the previous
                       header beat was taken, or since the core reset ended,
                       held 65535; else 0
9:8      LANES         number of Doppler lanes, 1 to 3
7:0      TAG           0xD5
=======  ============  =====================================================

Full-scale flag
^^^^^^^^^^^^^^^

``FULL_SCALE`` tells the firmware that a report reached the top of the
16-bit range, so that it can raise ``MAGNITUDE_SHIFT`` for the next scene.
It is new in release 1.1; in release 1.0 bit 10 is reserved and reads 0.
The block keeps one flag:

- it is set in a ``core_clk`` cycle in which a data beat is taken
  (``rpt_valid`` and ``rpt_ready`` high) and at least one of its four bins
  holds 65535, whether the bin was clipped or is exactly 65535;
- it is cleared in the cycle in which a header beat is taken, and while
  ``core_rst_n`` holds the core in reset;
- a beat counts in the cycle in which it is taken: a beat at 65535 held by
  ``rpt_ready`` low counts only when it is taken, and a beat lost with a
  core reset never counts.

A header beat carries the flag as it stands when the header is formed, in
the first cycle of READOUT. A frame's READOUT begins only after a new
ACQUIRE, and the previous READOUT ended when its last beat was taken, so
every data beat of the previous report has been taken by then. The report's
own data beats are taken only after its header. No beat is therefore taken
between the cycle in which a header is formed and the cycle in which it is
taken, and ``FULL_SCALE`` of a header covers exactly the data beats taken
since the previous header beat was taken: those of the previous report. One
beat is taken in a cycle, so a header's clear and a data beat's set never
fall in one cycle; the report's first data beat, taken after its header,
counts for the next header. Beat 4,095 of a report counts like any other,
for the header of the next frame.

It follows that:

- the first header after a core reset reads 0;
- the header of frame n reports the data beats of frame n - 1, and a frame
  whose bins all stay below 65535 sends a next header with 0;
- a frame stopped in ACQUIRE sends no beat and leaves the flag as it was,
  so the next header reports the last report that was sent;
- a chain left out of ``CHAIN_ENABLE`` cannot set the flag, since its beams
  are reported as zero.

A core reset in the middle of a report clears the flag together with the
report in progress: the beats taken before the reset are forgotten, the
beats that were not yet taken are lost, and the first header after the
release reads 0.

Data beats
^^^^^^^^^^

Data beat i (i = 0 to 4,095 after the header) carries column q = i / 4 and
Doppler bins 4r to 4r + 3 with r = i mod 4. The magnitude of bin 4r + u lies
in bits 16u+15 to 16u. Column q is window tap 2j + (q mod 2) of frame beam b,
where j = q / 32 and b = (q / 2) mod 16. Frame beam b is local beam b / 4 of
chain b mod 4, so consecutive beams come from different chains.

The value of bin k is min(65535, floor(M_k / 2^s)), where M_k is the
magnitude of Doppler bin k of the column's 16 slots and s is
``MAGNITUDE_SHIFT``.

Throughput
^^^^^^^^^^

A chain takes four samples every ``smpN_clk`` cycle without stalling. With
two Doppler lanes and ``rpt_ready`` held high, a frame leaves the block in
8,192 cycles plus fill. The header beat's LANES field gives the lane count L.
The frame time, from the cycle in which the header beat is first offered to
the acceptance of its last beat, is at most 16,640 / L cycles with
``rpt_ready`` held high.

Resets
------

Each reset asserts asynchronously and is released through a two-stage
synchronizer in every domain that it clears.

==================  =====================================================  ====================================
reset               clears                                                 other domains see
==================  =====================================================  ====================================
``core_rst_n``      command decoder (back to searching), registers to      every chain's FIFO is held empty and
                    their reset values, frame state to IDLE, frame         its incoming samples are discarded
                    number, counters, report in progress, histories
                    emptied, backgrounds marked for loading, every burst
                    in progress dropped
``smpN_rst_n``      chain N's FIFO write side                              partition N drops its bursts in
                                                                           progress as on an abort (counted);
                                                                           other chains and the spine carry on
==================  =====================================================  ====================================

Both pointers of a chain's FIFO stay at zero while either of its resets is
asserted. The sample word of the first ``smpN_clk`` cycle after the release
of ``smpN_rst_n`` is discarded, and that of the second cycle may be, because
the write side leaves reset through its synchronizer. The release of
``core_rst_n`` acts on every chain in the same way, so the sample word of
the first ``smpN_clk`` cycle after it is discarded and that of the second
may be. ``cmd_ready`` and ``rpt_valid`` fall as soon as ``core_rst_n`` is
asserted, so no command word or report beat is taken while the core is in
reset or in the first cycle of reset. After ``core_rst_n`` rises,
``cmd_ready`` and ``rpt_valid`` stay low for at least three ``core_clk``
cycles. A report in progress is lost with a core reset, and the next report
starts with a header beat, whose ``FULL_SCALE`` is 0.

Every reset must be held low for at least 6.2 ns and for at least three
edges of ``core_clk`` and of every ``smpN_clk`` whose FIFO it clears (all
four for ``core_rst_n``). A sample clock may stop only while its
``smpN_rst_n`` is low. A core reset then needs no edges of that clock, and
``smpN_rst_n`` is released only after three edges of the running clock.
Both ends of every FIFO and the synchronizers between them are then cleared
before either side restarts.

Partition ports
---------------

The partition ``sbp_part`` is placed four times. Chain N feeds ``u_partN``.

=======================  =========  ===============================================
port                     direction  function
=======================  =========  ===============================================
``smp_clk``              in         sample clock
``smp_rst_n``            in         sample-side reset, asynchronous
``smp_data[63:0]``       in         four samples a cycle, as at the top
``smp_trn``              in         burst marker, as at the top
``core_clk``             in         core clock
``core_rst_n``           in         core reset, asynchronous
``hist_req_valid``       in         history read request
``hist_req_addr[10:0]``  in         {slot[3:0], beam[1:0], pair[4:0]}
``hist_rsp_valid``       out        history read response
``hist_rsp_data[63:0]``  out        tap 2 pair in bits 31:0, tap 2 pair + 1 in 63:32
``cfg_acquire``          in         1 while the partition may write bursts
``cfg_release``          in         one-cycle pulse: empty the history, drop bursts
``cfg_clear``            in         one-cycle pulse: mark backgrounds for loading
``cfg_offset[7:0]``      in         window offset o
``cfg_clutter_k[2:0]``   in         clutter filter shift k
``sts_full``             out        16 complete bursts in the history
``sts_drops[1:0]``       out        bursts dropped in this cycle
``scan_en``              in         scan shift enable
``scan_in[4:0]``         in         scan chain inputs
``scan_out[4:0]``        out        scan chain outputs
=======================  =========  ===============================================

Every signal port of the inner edge has a register beside it. A history
read request at edge 1 (the partition's request register) gives its
response in the partition's response register at edge 5. Each tap is a
16-bit I in bits 15:0 and a 16-bit Q in bits 31:16 of its half of the word.
A history read while the partition writes its history gives undefined data,
so the spine reads only in READOUT, when no partition acquires.
``cfg_offset`` and ``cfg_clutter_k`` must be steady while ``cfg_acquire`` is
high.

Integration
-----------

The die is 341.28 x 285.12 um and is fed from a bump array over its whole
area, which places these requirements on the package:

=====================================  ==========================================
item                                   requirement
=====================================  ==========================================
bump pitch, each rail                  40 um or more in both axes
bump pad                               round, at most 20 um across, on M9
VSS array                              offset from VDD by half a pitch in both
                                       axes, so the nearest bump of the other
                                       rail is 28.3 um away
lattice                                20 um, centred on the die, first column
                                       at x = 10.64 um and first row at
                                       y = 12.56 um (VDD)
bumps                                  63 VDD, 56 VSS
=====================================  ==========================================

The static drop of the top (1.38% VDD, 1.39% VSS, runs 21 and 22) and the
partition's (0.96% VDD, 0.95% VSS, runs 21 and 22) rest on these bumps. A sparser
array or smaller pads call for a new analysis, as the physical design
manual (Power grid) derives.

Every switching port of ``sbp_top`` has a buffer of its own at the top. The
sample ports of partition N lie on its outer edge, each on the M4 track of
the partition pin that its buffer drives.
