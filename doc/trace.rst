SDRAM controller and trace capture
==================================

Trace capture copies every trace unit that reaches its tap into a ring in the SDR SDRAM, and the host
reads the ring back through the USB bridge. The unit is in ``rtl/trace/`` with ``trace_capture`` as
its top. It spans three clock domains. The tap sits in the core domain (50 MHz), the trace writer,
the SDRAM controller and the read engine in the sdram domain (100 MHz), and the read-back port in the
usb domain (60 MHz). Two asynchronous FIFOs carry the data: the trace FIFO from core to sdram and the
read-back FIFO from sdram to usb. The unit format, the ring layout and the registers are given in the
interface reference. This chapter gives the design behind them.

Capture path
------------

Tap
~~~

The tap takes one 48-bit word per core clock with ``trace_valid`` and never stalls the core. A
record ends at a word with ``trace_last``. A unit is a result record (type 0x1) and the digest
record (type 0xD) that follows it. At the first word of a result the tap checks that the trace FIFO
has room for the whole unit, counting the word it is still writing. It takes the unit length of the
interface reference (Trace) for the chroma format in bit [3] of that result header. The unit is then
written whole or dropped whole, and the digest that follows inherits the decision. A digest that
does not follow a result is a unit of 8 words on its own. The tap is the only writer of the FIFO, so
a unit admitted at its first word always fits.

A dropped unit raises ``trace_unit_dropped`` for one clock and increments a 16-bit saturating count.
When the tap writes word 2 of a kept digest, it replaces bits [15:0] with that count and clears it,
so each digest carries the number of units dropped since the previous digest in the ring. While
``trace_enable`` is 0 a unit that starts is neither written nor counted. A change of
``trace_enable`` takes effect at the next unit.

The tap writes the FIFO with a 49th bit that marks the last word of a unit.

Trace FIFO
~~~~~~~~~~

The trace FIFO holds 2,048 words of 49 bits in six block RAMs behind ``ram_dual_clock``. Its
pointers cross in Gray code through two flip-flops and are decoded into a register, which keeps the
level seen by each side conservative by one more clock. The write side gives ``trace_level`` for the
occupancy register. The read side fetches ahead, so its first word is presented without a request,
and it can deliver one word per clock.

Writer
~~~~~~

The writer turns words into bytes, most significant byte first, and packs them into 32-byte blocks
that the controller writes as one burst of eight 32-bit words. Every trace word is three 16-bit
halves at an even byte offset, so the writer packs one half per sdram clock (200 MB/s) into one of
two block buffers while the other is written. A buffer is handed to the controller when its block is
full or when nothing has arrived for 64 sdram clocks, so the last unit of a capture reaches the
SDRAM without waiting for more data. Unwritten halves of a block are masked with DQM, and a later
buffer for the same block fills in the rest.

The ring offset and the wrap count advance only when the burst that holds the last word of a unit
has been written. ``trace_pointer`` therefore always points just after a whole unit, and every unit
below it is complete in the SDRAM. ``trace_unit_written`` pulses once per unit.

The ring size is ``trace_ring`` (log2 of bytes, 12 to 26). Offsets wrap at the ring end, in the
middle of a unit if need be, and the wrap count increments. A new ring size restarts the ring at
offset 0 with wrap count 0 and raises ``trace_restarted``. The register map allows the change only
while trace is disabled and the trace FIFO is empty.

SDRAM controller
----------------

The controller drives a 32-bit SDR SDRAM of 4 banks, 8,192 rows and 512 columns (64 MiB). Ring byte
k is in SDRAM word k / 4, and word w is at column w[8:0], bank w[10:9] and row w[23:11]. Every output
of the controller is registered, so that it can sit in the I/O cell.

Every access opens a row, moves one burst of 8 with the column at a multiple of 8, and precharges the
bank. The two streams (capture at the write pointer, read-back at the host's offset) would miss an
open row most of the time when they interleave, and the fixed sequence needs no row tracking and
leaves every bank idle for refresh. The bandwidth it leaves is given below.

.. list-table:: Access sequences, in controller clocks from the ACTIVE command register
   :header-rows: 1
   :widths: 14 12 16 20 16 22

   * - Access
     - ACTIVE
     - READ or WRITE
     - Data
     - PRECHARGE
     - Next ACTIVE
   * - Write
     - 0
     - 2 (tRCD)
     - registered at 2 to 9
     - 11 (tWR after 9)
     - 13 for a read, 15 for another write
   * - Read
     - 0
     - 2 (tRCD)
     - captured at 6 to 13
     - 10 (never cuts the burst)
     - 12 for a write, 17 for another read
   * - Refresh
     - all banks idle
     -
     -
     -
     - 7 (tRFC)

An arbiter registers its choice one clock ahead of the ACTIVE. Refresh goes first, then a waiting
capture burst, then a read-back burst. No burst is interrupted, so a read-back burst delays capture
by at most one burst. A refresh is issued 700 clocks after the previous one, or after the access in
progress, so the interval stays below 714 clocks against 7.8125 µs (the testbench measured at most
7.12 µs).

After the power-on reset the controller holds COMMAND INHIBIT with CKE high for 20,000 clocks
(200 µs), then issues PRECHARGE ALL, eight AUTO REFRESH commands tRFC apart and MODE REGISTER SET
(burst length 8, sequential, CAS latency 3, programmed write bursts), and raises ``sdram_ready``
after tMRD.

The controller has its own reset, ``sdram_power_on_reset``, for the power-up only. A reset of the
sdram domain (``sdram_reset``) resets the writer, the read engine and the crossings, but not the
controller, which finishes the burst in progress and keeps refreshing. The writer and the read engine
see the domain reset through two flip-flops, so their requests to the controller only change on a
clock edge. A burst that was chosen for a request that a reset then removed is still carried out.
The writer masks all its bytes, and the read engine ignores its data.

Read-back path
--------------

The host side asserts ``readback_start`` for one usb clock with ``readback_offset`` and
``readback_length`` (bytes, 26 bits each), and only while ``readback_busy`` is low. A length of 0 is
ignored. The request crosses into the sdram domain through a toggle handshake with held data. The
read engine takes the offset modulo the ring size and reads the bursts that cover the requested
bytes, wrapping at the ring end. It writes only the 32-bit words that hold requested bytes into the
read-back FIFO, and asks for a burst only when the FIFO has room for all 8 words.

The read-back FIFO holds 2,048 words of 32 bits in four block RAMs. The port drops the bytes before
the offset in the first word and after the last requested byte, and hands out bytes on
``readback_valid`` and ``readback_ready``, byte 0 of a word first (bits [31:24]). It sustains one
byte per usb clock, so a read runs at the host's pace up to 60 MB/s. ``readback_busy`` falls after
the last byte. If a flush ends a read early, ``readback_busy`` falls with bytes missing and
``readback_aborted`` is set until the next accepted start. The bridge pads the missing bytes.

Bursts never overlap, but the two halfwords of a 32-bit word can be written by different bursts.
Up to one unit and one 32-byte block beyond ``trace_pointer`` can already be new, and the bytes
after them are stale.

Resets
------

Each crossing (both FIFOs, the request handshake and the status handshake) has a flush. A reset on
either side asynchronously resets both pointer sets and their synchronized copies. Each side leaves
the flush two clocks of its own domain after both resets have ended. The logic around a crossing
sees its flush through two more flip-flops, so a port refuses transfers for about four clocks of its
domain after both resets have ended.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Reset
     - Effect
     - First cycle after the reset ends
   * - core
     - The tap and the status copies reset. The trace FIFO flushes, and the writer drops every word
       after the last complete unit in the SDRAM and continues from there. Units that were in the
       FIFO are lost and not counted. The pointer in the sdram domain is kept, and
       ``trace_pointer`` shows it again a few clocks after the reset, from the next status
       snapshot.
     - A unit whose first word arrives within three core clocks is refused and counted, and the
       next digest carries the count.
   * - sdram
     - The writer, the read engine and all crossings reset. The controller keeps running and
       refreshing. Units in the trace FIFO and the writer are lost and not counted, and a unit that
       the tap is still writing is dropped and counted. The ring restarts at offset 0 with wrap
       count 0, ``trace_restarted`` pulses, and a read in progress ends with ``readback_aborted``.
       Earlier data stays in the SDRAM until it is overwritten.
     - Units are refused and counted, and ``readback_busy`` stays high, until the flushes end.
   * - usb
     - The read-back port resets and the read-back FIFO and request handshake flush. The read engine
       abandons its request. Capture is not affected.
     - ``readback_busy`` stays high for four usb clocks and the start is refused.
   * - sdram power-on
     - The controller repeats the 200 µs power-up and initialization. It must be asserted with
       ``sdram_reset``, and only at power-up or a PLL loss.
     -

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir.
     - Domain
     - Meaning
   * - ``trace_enable``, ``trace_ring[4:0]``
     - in
     - core
     - ``CONTROL[1]`` and ``TRACE_RING``, quasi-static
   * - ``trace_valid``, ``trace_data[47:0]``, ``trace_last``
     - in
     - core
     - tap, one word per clock, never stalled
   * - ``trace_level[11:0]``
     - out
     - core
     - trace FIFO occupancy (register 0x0107)
   * - ``readback_level[11:0]``
     - out
     - core
     - read-back FIFO occupancy, write side, from the status snapshot (register 0x0108)
   * - ``trace_pointer[31:0]``
     - out
     - core
     - ``TRACE_POINTER``: [25:0] ring offset after the last whole unit, [31:26] wraps modulo 64
   * - ``sdram_ready``
     - out
     - core
     - ``STATUS[12]``, initialization done
   * - ``trace_unit_written``, ``trace_unit_dropped``, ``trace_restarted``
     - out
     - core
     - one-clock events for counters 0x0238 and 0x0239 and for ``FLAGS[9]`` and ``FLAGS[10]``
   * - ``sdram_power_on_reset``, ``sdram_reset``
     - in
     - sdram
     - controller reset and domain reset, both asserted asynchronously and released on the clock
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
       ``sdram_ba[1:0]``, ``sdram_address[12:0]``, ``sdram_dqm[3:0]``
     - out
     - sdram
     - SDRAM command and address, registered
   * - ``sdram_dq_out[31:0]``, ``sdram_dq_enable``, ``sdram_dq_in[31:0]``
     - out, in
     - sdram
     - data to the bidirectional buffers, registered, and data from them, captured every clock
   * - ``readback_start``, ``readback_offset[25:0]``, ``readback_length[25:0]``, ``readback_busy``,
       ``readback_aborted``
     - in, out
     - usb
     - read request
   * - ``readback_valid``, ``readback_ready``, ``readback_byte[7:0]``
     - out, in
     - usb
     - byte stream to the bridge

The status snapshot (offset, wraps, read-back level, unit count, restart toggle and ready) crosses
from sdram to core as one word through a toggle handshake, so ``trace_pointer`` is always read whole.
It is renewed every few clocks.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 16 30 22

   * - Crossing
     - Domains
     - Kind
     - Routed delay bound
   * - trace FIFO pointers
     - core, sdram
     - Gray code, two flip-flops
     - bit skew below 10 ns
   * - read-back FIFO pointers
     - sdram, usb
     - Gray code, two flip-flops
     - bit skew below 10 ns
   * - read request (52 bits)
     - usb to sdram
     - toggle, two flip-flops, held data
     - data below 10 ns
   * - status snapshot (54 bits)
     - sdram to core
     - toggle, two flip-flops, held data
     - data below 20 ns
   * - ``trace_ring``
     - core to sdram
     - quasi-static, two flip-flops
     - below 20 ns
   * - sdram domain reset to core
     - sdram to core
     - level, two flip-flops
     - below 20 ns
   * - flush of each crossing
     - both sides
     - asynchronous assertion, release through two flip-flops
     - recovery and removal in each domain

SDRAM interface timing
----------------------

The figures below are assumed for a 512 Mbit x32 SDR SDRAM of a speed grade rated 143 MHz at CAS
latency 3. They set the controller parameters (in clocks of 10 ns) and the defaults of the SDRAM
model in ``tb/trace/sdram_model.v``. Every figure in this section is assumed and must be replaced by
the chosen part's datasheet and by the routed design's figures when the pins are closed at the top
level.

.. list-table:: SDRAM figures (all assumed)
   :header-rows: 1
   :widths: 34 18 16 32

   * - Parameter
     - Figure
     - Clocks used
     - Note
   * - clock period, CAS latency 3 / 2
     - 7.0 / 10.0 ns minimum
     - 10 ns, CL 3
     - CL 2 would also run at 100 MHz
   * - tRCD, ACTIVE to READ or WRITE
     - 20 ns
     - 2
     -
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 20 ns
     - 2
     -
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns to 100 µs
     - 5 minimum
     - the sequence gives 10 and 11
   * - tRC, ACTIVE to ACTIVE, same bank
     - 63 ns
     - 7
     - the sequence gives 12 or more
   * - tRRD, ACTIVE to ACTIVE, other bank
     - 14 ns
     - 2
     - never binds, one row is open at a time
   * - tWR, last write data to PRECHARGE
     - 15 ns
     - 2
     -
   * - tRFC, REFRESH to any command
     - 70 ns
     - 7
     -
   * - tMRD, MODE REGISTER SET to any command
     - 2 clocks
     - 2
     -
   * - refresh, 8,192 rows per 64 ms
     - 7.8125 µs interval
     - 700, at most 712
     - the model checks every interval
   * - power-up wait
     - 200 µs
     - 20,000
     - COMMAND INHIBIT, CKE high
   * - initialization refreshes
     - 8
     - 8
     - covers parts that ask for 2 or 8
   * - tAC, clock to data out (CL 3)
     - 5.4 ns maximum
     -
     -
   * - tOH, data out hold
     - 2.7 ns minimum
     -
     -
   * - tLZ, tHZ
     - 1.0 ns, 5.4 ns
     -
     -
   * - tIS, tDS, input setup
     - 1.5 ns
     -
     -
   * - tIH, tDH, input hold
     - 0.8 ns
     -
     -

Budget and plan
~~~~~~~~~~~~~~~

The controller's command, address, DQM and write data registers are placed in the I/O cells, and
the clock leaves through an ODDR, inverted, so that the SDRAM samples each command half a period
after the FPGA launches it. With the assumed figures below (also all assumed), the output side has
2.8 ns of setup margin and 3.5 ns of hold margin.

.. list-table:: Board and FPGA figures (all assumed)
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Use
   * - skew between the clock and data output paths (I/O cell to pad)
     - ±0.5 ns
     - output margins
   * - board skew between clock and command or data traces
     - ±0.2 ns
     - output margins
   * - round trip D: clock output path, clock trace, data trace, data input path
     - 5 ns
     - read capture window
   * - setup and hold of the input register at the pad
     - 1.0 ns each
     - read capture window

Output setup margin is T/2 - tIS - 0.5 - 0.2 = 5 - 1.5 - 0.7 = 2.8 ns, and output hold margin is
T/2 - tIH - 0.7 = 3.5 ns.

For reads, a READ registered at internal edge E reaches the SDRAM at its clock edge E + T/2 plus the
clock's share of D. With CAS latency 3 the first data word is valid at the FPGA input register from
E + T/2 + 2T + tAC + D = E + 30.4 ns + D until E + T/2 + 3T + tOH + D = E + 37.7 ns + D. The
controller captures it at
E + 4T = E + 40 ns (CAS latency + 1 clocks, ``CAPTURE_DELAY`` = 0). The window is 7.3 ns wide and
must hold the 2 ns of setup and hold, so D must lie between 3.3 ns and 8.6 ns. With the assumed
D = 5 ns the margins are 3.6 ns of setup and 1.7 ns of hold.

At the top level, D is taken from the routed design. If it falls outside 3.3 to 8.6 ns, a fixed delay
in the input cell moves the data into the window, or the capture register is clocked by a PLL output
shifted in phase, and ``CAPTURE_DELAY`` adds whole clocks where the shift passes a period. The
unit testbench runs with D = 0, the SDRAM clock in phase with the internal clock and 1 ns of clock to
output, which places the same capture edge in the model's data window.

Bandwidth
---------

The SDRAM moves 32 bits per clock at 100 MHz, 400 MB/s at the peak. With one burst of 32 bytes per
row opening, capture bursts follow each other every 15 clocks and read-back bursts every 17 (the
testbench measured these spacings), so capture alone could write 213 MB/s and read-back alone could
read 188 MB/s. The figures below take these spacings for every burst.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Rate
     - Bursts per second
     - Share of clocks
   * - capture, 4:2:0 (636 bytes x 72,000 macroblocks)
     - 45.8 MB/s
     - 1.43 M of 15 clocks
     - 21.5 %
   * - capture, 4:2:2 (702 bytes per macroblock)
     - 50.5 MB/s
     - 1.58 M of 15 clocks
     - 23.7 %
   * - partial blocks after idle, at most one per unit
     -
     - 72,000
     - 1.1 %
   * - host read-back
     - 40 MB/s
     - 1.25 M of 17 clocks
     - 21.3 %
   * - refresh (7 of every 700 clocks)
     -
     - 143,000
     - 1.0 %
   * - total, 4:2:2
     - 90.5 MB/s
     -
     - 47.1 %

The packer drains the trace FIFO at 200 MB/s while a unit arrives at 300 MB/s (one word per core
clock), and at about 128 MB/s when capture and read-back bursts alternate (13 and 12 clocks). A unit of 117 words then
leaves at most about 70 words in the FIFO, and 2,048 words hold more than 17 units. The read-back
FIFO holds 8 KiB, or 200 µs at 40 MB/s, against a few clocks of waiting for capture bursts and
refresh.

Verification
------------

``tb/trace/run.sh`` builds ``tb/trace/trace_tb.v`` with the SDRAM model, the unit and the behavioral
wrappers in Icarus Verilog and runs it. Its last line reads "N passed, M failed", and it exits with a
nonzero status unless every check passes. The testbench drives units at 45.8 MB/s on average, each
unit a burst at one word per core clock, and follows the write pointer with reads of random offset
and length, parsing the stream back into units and comparing every word with its generator. It runs
the cases below in one simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - What it checks
   * - power_up
     - initialization accepted by the model, ``sdram_ready`` 200 µs after reset
   * - stream
     - 45 units at the average rate with full-speed reads, every unit back in order, the last unit
       committed within 5 µs of its last word, re-reads of old data at 40 MB/s or more
   * - overflow
     - 80 units back to back: units dropped whole, each digest's count equal to the units missing
       before it, drop and write events equal to what the stream shows
   * - core_reset
     - reset in the middle of a result, a unit offered in the first clock after, refused and
       counted once, capture resumes after the last whole unit
   * - usb_reset
     - reset in the middle of a read, a start in the first clock after refused, the read repeated,
       capture undisturbed
   * - sdram_reset
     - reset with a read running and units in flight, the read aborted and flagged, a unit and a
       start in the first clock after refused, the ring restarted, refresh kept
   * - trace_enable
     - units that start while disabled neither written nor counted
   * - chroma_422
     - 100 units of 117 words back to back, every unit written or counted
   * - ring
     - a 16 KiB ring set at run time, wrapped three times, read whole from the oldest byte, and an
       offset beyond the ring taken modulo its size

Throughout, the model checks every command against the figures above, the testbench checks that a
waiting capture burst wins every contested arbitration and that every admitted unit had room for all
its words.

The same script then runs ``tb/trace/sdram_reset_status_tb.v``, which holds the sdram domain in
reset for 20 µs in the middle of a unit. It checks at every core clock of the reset that SDRAM ready
stays 1, that the trace pointer keeps its value and that the read-back occupancy reads 0. It also
checks that refresh commands keep coming at the SDRAM pins with no gap above 7.8125 µs and no
activate command, and that the status follows the capture again after the release. The script then
runs ``tb/trace/trace_merge_tb.v`` (refused results and digests each counted and flagged, and
restarts that drop a queued or arriving result or digest, with the next frame starting at, 120
serials before and 20 serials after the dropped serial, and kept units still paired) and
``tb/trace/host_reset_tb.v``, the whole design on its pins with an SDRAM model and a bridge-chip
model, which checks that bytes sent behind a core or usb reset get no answer and that a trace read
cut by a core reset stops. The script's totals include every testbench.
