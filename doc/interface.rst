Chirripo-PAE interface
======================

Chirripo-PAE aligns the LO phase of 16 receive channels to a reference tone.
Every channel sample crosses the block from the west pins to the east pins
through a fine complex rotator. On a trigger the block captures 512 samples of
every channel and of the reference, measures the phase of each channel against
the reference, updates a correction angle per channel, sends the coarse part of
the correction to the external LO dividers as one LO command, and loads the
fine part into the rotators with one apply strobe.

Everything on this page is seen at the ports. Internal names are given only
where a rule depends on them.

Conventions
-----------

There is one clock, ``smp_clk``. Edge *n* is the *n*-th rising edge, and
"after edge *n*" means the clock cycle that edge *n* starts. A register that is
"set at edge *n*" holds its new value after edge *n*. Every output port is a
register output, so an output changes only just after an edge. An input is
sampled at an edge.

A transfer on a valid/ready port takes place at an edge that samples valid,
ready and ``rst_n`` all high. An LO command is taken at an edge that samples
``lo_valid`` and ``rst_n`` high. No transfer takes place at an edge that
samples ``rst_n`` low.

Angles are 16-bit two's-complement numbers in units of 1/65,536 of a turn
(360/65,536 degrees). 45 degrees is 8,192 and 22.5 degrees is 4,096. Angle
arithmetic wraps modulo 2^16.

``W`` is the rotator coefficient width, the parameter ``COEF_WIDTH``. It is 14
in this design (10 to 14 are supported).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
   * - ``smp_clk``
     - in
     - 1
     - west
     - sample clock, up to 128 MHz (115.2 MHz in the specification); 25 MHz
       in scan shift
   * - ``smp_i``, ``smp_q``
     - in
     - 192 each
     - west
     - channel samples, channel *n* in bits 12n+11:12n, two's complement
   * - ``ref_i``, ``ref_q``
     - in
     - 12 each
     - west
     - reference samples
   * - ``out_i``, ``out_q``
     - out
     - 192 each
     - east
     - rotated channel samples, packed as ``smp_i``
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - in, in, out
     - 8, 1, 1
     - south
     - command byte stream
   * - ``sts_data``, ``sts_valid``, ``sts_ready``
     - out, out, in
     - 8, 1, 1
     - south
     - status byte stream
   * - ``lo_valid``, ``lo_phase``
     - out
     - 1, 48
     - south
     - LO command, channel *n* in bits 3n+2:3n
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - south
     - scan shift enable and chains

In functional operation ``scan_en`` must be 0. ``scan_out`` carries no
function in functional operation.

Sample path
-----------

Every channel has exactly 6 cycles of latency. The sample on ``smp_i`` and
``smp_q`` sampled at edge *n* leaves ``out_i`` and ``out_q`` after edge *n+5*,
so that a receiver samples it at edge *n+6*. The latency is equal on all 16
channels.

For a sample *i + jq* and rotator coefficients *c* and *s* of channel *k*:

::

   re = i*c - q*s
   im = i*s + q*c
   out_i = sat12((re + 2^(W-2)) >>> (W-1))
   out_q = sat12((im + 2^(W-2)) >>> (W-1))

``>>>`` is an arithmetic shift (rounding toward minus infinity after the added
half, so halves round up), and ``sat12`` limits to -2,048 and 2,047.

The coefficients of a channel change only at an apply strobe. New coefficients
act on the samples that crossed the west edge at the edge that sets the apply
register (edge *P*) and later. Samples sampled before edge *P* leave with the
old coefficients.

After reset every channel's coefficients are *c* = 2^(W-1) - 1 and *s* = 0.
The cosine can never be 2^(W-1), since that value does not exist in a signed
W-bit coefficient, so a zero rotation has a gain of 1 - 2^-(W-1) (-0.0011 dB at
W = 14, -0.0042 dB at W = 12). With *c* = 2^(W-1) - 1 and *s* = 0, inputs of
2,047 and -2,048 leave unchanged at W = 14, and as 2,046 and -2,047 at
W = 12.

Commands
--------

Commands arrive as bytes on ``cmd_data``. The first byte of every command is a
header, whose bits 7:6 give the operation and bits 5:0 a register address.

.. list-table::
   :header-rows: 1

   * - bits 7:6
     - command
     - bytes
     - action
   * - 00
     - write
     - 3
     - header, then data bits 7:0, then data bits 15:8; the register is written
       at the edge after the third byte is taken
   * - 01
     - read
     - 1
     - a READ_DATA status message returns the register
   * - 10
     - trigger
     - 1
     - starts an update (capture, measurement, loop, LO command, apply);
       bits 5:0 are ignored
   * - 11
     - apply
     - 1
     - starts an update without capture or measurement: every channel's
       coefficients and divider phase are made from its CORR register, then
       the LO command, settling count and apply follow as in an update;
       bits 5:0 are ignored

A write to a read-only or unused address is ignored. A read of an unused
address returns 0. Bytes are taken strictly in order, and a command is never
cut short: bytes that follow a header are always its data bytes.

``cmd_ready`` is low while the status stream holds a message that has not been
sent. So a host that leaves ``sts_ready`` low stops the command stream after
the next command that makes a message. ``cmd_ready`` is also low during and
after reset, as given under Reset.

Trigger and apply commands are refused while an update is busy. A refused
command makes a REFUSED status message and sets STATE bit 1, and changes
nothing else. An update is
busy from the edge that takes its command until edge *P* + 6, where *P* is the
edge that sets its apply register (a STATE read taken at edge *P* + 6 returns
busy 0), so a new update is never taken before the previous apply has reached
the east edge.

Registers
---------

All registers are 16 bits. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - CONFIG
     - RW
     - 0x0002
     - bit 0 ``sense``, bits 3:1 ``shift``
   * - 0x01
     - SETTLE
     - RW
     - 0x00FF
     - bits 7:0 settling count N
   * - 0x02
     - FLOOR
     - RW
     - 0x0030
     - bits 6:0 magnitude floor, as a power of two
   * - 0x03
     - HYST
     - RW
     - 0x0400
     - bits 11:0 hysteresis h, in angle units; values above 2,048 act as 2,048
   * - 0x04
     - NCO_STEP
     - RW
     - 0x5555
     - bits 15:0 NCO phase step per sample, in angle units
   * - 0x05
     - STATE
     - RO
     - 0
     - bit 0 busy, bit 1 ``refused`` (from release 1.2), bits 15:8 number of
       updates and apply commands completed, modulo 256, counted at edge
       *P* + 1
   * - 0x10 + k
     - CORR[k]
     - RW
     - 0
     - correction angle of channel k
   * - 0x20 + k
     - PHASE[k]
     - RO
     - 0
     - last measured phase of channel k, before the loop
   * - 0x30 + k
     - MAG[k]
     - RO
     - 0
     - bits 6:0 last magnitude exponent E of channel k, bit 15 set when the
       channel was held

The reset NCO step 0x5555 is one third of a turn per sample, the 38.4 MHz tone
at 115.2 MHz to within 0.0015%. At any other sample clock the host writes
NCO_STEP = round(65,536 x f_tone / f_clk) after every reset, before the first
trigger: 0x4CCD at 128 MHz for the 38.4 MHz tone (0.3 of a turn, within
0.001%). With the reset step at 128 MHz the sums of a 38.4 MHz tone are about
256 times smaller, E falls by about 16, and at the reset FLOOR every channel
is held.

The refused bit
^^^^^^^^^^^^^^^

STATE bit 1, ``refused``, tells a host that polls STATE that a trigger or
apply command was refused since the last one was accepted, without reading
every status message. *H* is the edge that takes the command's header byte.

- It is set at edge *H* when the command is refused.
- It is cleared at edge *H* when a trigger or apply command is accepted, that
  is, not refused.
- It is cleared by reset, and reads 0 after reset (see Reset).
- A read returns it under the READ_DATA rule, as it is just after the edge that
  took the read command.

A set and a clear never fall on the same edge, since each comes from its own
header byte. No read is taken at a set or a clear either, since edge *H* takes
the trigger or apply header itself. After a refusal ``cmd_ready`` is low from
edge *H* until the REFUSED message has been sent (see Status messages), so a
read taken after it returns the bit set, unless a trigger or apply command was
accepted or a reset came in between. A read taken at *H* + 1, the edge after
an accepted trigger or apply header, returns the bit clear, with busy set.

A reset clears the bit, whatever came before: a read taken at the first edge
that can take a command byte after reset, *F* + 268, returns it clear. A
refused command whose header was taken at edge *E* - 1 or earlier, whose
REFUSED message the reset abandons, leaves no trace in it either.

Meeting requests
^^^^^^^^^^^^^^^^

- A command write to CORR[k] and the loop's update of CORR[k] in the same
  cycle: the command's value is kept and the loop's result is lost, and that
  update's coefficients and divider phase are made from the command's value.
  The loop reads CORR[k] in the cycle in which it updates it, so a write that
  comes earlier in the update is corrected from, and one that comes later
  replaces the loop's result until the next update.
- A write to CONFIG, SETTLE, FLOOR, HYST or NCO_STEP during an update takes
  effect for the work that reads the register after the write. The NCO step is
  read once at the start of each channel pass, the floor, shift, sense and
  hysteresis when each channel's loop step runs, and the settling count at
  edge *L*.
- A trigger or apply command taken in the same cycle as an apply strobe, or
  at any time up to *P* + 6, is refused.
- A read reply or refusal and an UPDATE_DONE report that are due in the same
  cycle: the reply or refusal is sent first.

Status messages
---------------

Every status message is 3 bytes: a type, then a 16-bit payload, bits 7:0
first. ``sts_valid`` stays high through a message and moves to the next byte
only on a transfer. A message is never dropped except by a reset.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - payload
   * - 0x01
     - READ_DATA
     - the register's value just after the edge that took the read command,
       so a write whose last byte was taken earlier is seen; ready to send at
       edge *H* + 1, where *H* took the command
   * - 0x02
     - UPDATE_DONE
     - bit k set when channel k was held in this update (0 for an apply
       command); ready to send at edge *P* + 1
   * - 0x03
     - REFUSED
     - bits 7:0 the refused header byte, bits 15:8 zero; ready to send at
       edge *H* + 1, where *H* took the command

The status unit has room for one reply or refusal and one UPDATE_DONE report.
Because the command stream stops while a message is waiting, neither can
overflow, and no report waits on the loop: the loop never stalls for the status
stream, and a stalled status stream delays no update.

Update
------

The edge that sets the trigger register is *T*. It is the edge after the one
that takes the trigger byte. The steps of an update are:

.. list-table::
   :header-rows: 1

   * - step
     - done by
   * - capture of 512 samples of all 16 channels and the reference
     - *T* + 522
   * - 16 measurement passes, channel 0 first
     - *T* + 8,842
   * - last loop step and coefficients
     - *T* + 8,962
   * - LO command, ``lo_valid`` high for one cycle after edge *L*
     - *L* at most *T* + 8,963
   * - apply register set at edge *P* = *L* + N + 1
     - at most *T* + 9,219

The apply strobe is not a port. A host finds *P* from the LO command and the
settling count. The update time, from the edge that takes the trigger byte to
edge *P*, is at most 9,600 cycles at N = 255.

An apply command runs the same steps without capture and measurement: the LO
command follows within 400 cycles of the edge that takes the apply byte.

Capture
^^^^^^^

Address *a* (0 to 511) of every channel buffer and of the reference buffer
holds the sample that crossed the west edge at edge *T* + 1 + *a*. The channel
buffers hold the rotated samples as they leave the east edge, so the loop
measures the corrected output. The reference buffer holds ``ref_i`` and
``ref_q`` as sampled.

Measurement
^^^^^^^^^^^

Channel *k* is measured in pass *k*. The NCO phase for address *a* is
*a* x NCO_STEP modulo 2^16, the same for the channel word and the reference
word. The NCO gives, for phase *p* and index *x* = *p* >> 6 (10 bits):

::

   nco_c = round(2047 * cos(2*pi*x/1024))
   nco_s = round(2047 * sin(2*pi*x/1024))

rounding to the nearest integer (no value lies halfway). Each word *i + jq*,
of the channel and of the reference, is demodulated and summed over the 512
addresses without rounding:

::

   acc_re += i*nco_c + q*nco_s
   acc_im += q*nco_c - i*nco_s

This gives the channel phasor C and the reference phasor R (35-bit signed
components).

``norm(v)`` scales a complex value so that its larger component has its
leading bit at bit 14. With m = max(\|re\|, \|im\|), m = 0 marks the value as
zero, and the result is (0, 0) with e = 0. Otherwise e = floor(log2 m); for e >= 14 both components are shifted
right arithmetically by e - 14, and for e < 14 left by 14 - e. It returns the
scaled value (16-bit signed components) and e.

::

   (Cn, eC) = norm(C)
   (Rn, eR) = norm(R)
   P = (Cn.re*Rn.re + Cn.im*Rn.im) + j(Cn.im*Rn.re - Cn.re*Rn.im)
   (Pn, eP) = norm(P)
   E = eP + eC + eR - 28

E is the exponent of the correlation C x conj(R): its larger component lies
near 2^E. For values that are not zero, E lies between 0 and 71, and it is
compared with FLOOR as an unsigned number. The channel is held when C, R or P is zero, or when E is below FLOOR.
A held channel keeps its CORR, n[k] and coefficients, and its divider phase is
sent with the sense of this update; MAG[k] gets bit 15 set (and E in bits 6:0,
or 0 when a value was zero), and its bit is set in the UPDATE_DONE report.
Because E is taken before normalization, a weak channel is held however the
CORDIC scales its normalized value.

The phase θ of Pn is found by a 16-step vectoring CORDIC on 18-bit signed
x and y, with a 16-bit angle z:

::

   x = Pn.re ; y = Pn.im ; z = 0
   if x < 0: x = -x ; y = -y ; z = 32768
   for i in 0..15:
       if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
       else:      x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   θ = z (16 bits, wrapped)

with ATAN[i] = round(65536 * atan(2^-i) / (2*pi)):
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
θ is the phase of the channel less the phase of the reference. PHASE[k] takes
θ for every measured channel, held or not. For (0, 0) the CORDIC gives
θ = 0x4706. Channel k's PHASE, MAG and CORR are written between edge
*T* + 1,050 + 520k and edge *T* + 1,150 + 520k.

Loop step
^^^^^^^^^

For a channel that is not held:

::

   CORR[k] = CORR[k] - (θ >>> shift)

Each channel also has a coarse step count n[k] (3 bits, reset 0). With
H = min(HYST, 2048), after the loop step and for every channel in an apply
command:

::

   d = CORR[k] - 8192*n[k]                (16 bits, signed)
   if |d| > 4096 + H:
       n[k] = ((CORR[k] + 4096) >> 13) mod 8
       d = CORR[k] - 8192*n[k]
   φ[k] = d

So the divider step changes only when the fine angle would leave
plus or minus (22.5 degrees + h), and the fine angle is then within
plus or minus 22.5 degrees. The divider phase sent for channel k is n[k] when
``sense`` is 0, and (8 - n[k]) mod 8 when ``sense`` is 1. ``sense`` is 0 for a
radio in which a divider step of +1 turns the captured samples by +45 degrees,
and 1 where it turns them by -45 degrees.

Coefficients
^^^^^^^^^^^^

The coefficients of φ come from a 16-step rotating CORDIC on 18-bit signed x
and y:

::

   x = 19898 ; y = 0 ; z = φ
   for i in 0..15:
       if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
       else:      x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
   c = satW((x + 2^(15-W)) >>> (16-W))
   s = satW((y + 2^(15-W)) >>> (16-W))

``satW`` limits to -2^(W-1) and 2^(W-1) - 1. 19,898 is 2^15 divided by the
CORDIC gain, so x ends near 2^15 cos φ. A held channel keeps the coefficients
it had.

LO command
^^^^^^^^^^

Every update and every apply command sends exactly one LO command: ``lo_valid``
is high for one cycle and ``lo_phase`` holds the divider phase of every
channel, held channels included. ``lo_phase`` keeps its value until the next LO
command, and is zero after edge *E* + 1 of a reset. The ``sense`` bit is read
for every channel, held ones included, when the loop takes its measurement (for
an apply command, when its CORR is read). The dividers set channel *n* to
``lo_phase[3n+2:3n]`` x 45 degrees.

The settling count N is chosen to match the time from the LO command to the
moment the divider change reaches the samples at the west edge. With the
dividers taking the command at edge *L* + 1 and their change reaching the
samples D cycles later, N = D makes the coarse and fine steps reach the east
edge on the same sample. N counts cycles, so its reach of 255 cycles is
2.21 us at 115.2 MHz and 1.99 us at 128 MHz. A radio whose dividers take
longer than that at the chosen clock cannot be matched.

Reset
-----

``rst_n`` is synchronous and active low. Edge *E* is the first edge that
samples it low, and edge *F* the first that samples it high again.

.. list-table::
   :header-rows: 1

   * - edge
     - what is seen at the ports
   * - *E*
     - ``cmd_ready``, ``sts_valid`` and ``lo_valid`` are low after *E*. No
       transfer takes place at *E*. A message being sent, a command being
       received and an update are abandoned.
   * - *E* + 4
     - ``out_i`` and ``out_q`` are zero after edge *E* + 4 and stay zero while
       ``rst_n`` is low. Before that the pipeline still delivers samples.
   * - *F* + 5
     - the reset LO command: ``lo_valid`` is high after edge *F* + 5 for one
       cycle, with ``lo_phase`` zero
   * - *F* + 8
     - samples reappear: the sample sampled at edge *F* + 3 leaves after edge
       *F* + 8, with the reset coefficients. Samples sampled at edges up to
       *F* + 2 are lost, and ``out_i`` and ``out_q`` are zero until then.
   * - *F* + 267
     - ``cmd_ready`` rises, 262 cycles after the reset LO command (the largest
       settling count, the 6-cycle sample path and one cycle), so that no
       capture can hold samples taken before the dividers settled; 2.27 us at
       115.2 MHz and 2.05 us at 128 MHz

After reset every register holds its reset value, every n[k] is 0, every
channel has the reset coefficients, and the status stream is empty. The LO
dividers outside keep their phase through a reset, which is why the reset LO
command is sent.

The first command byte can be taken at edge *F* + 268.

Scan
----

In scan shift ``scan_en`` is 1 and ``smp_clk`` runs at up to 25 MHz. The 8
chains run from ``scan_in[j]`` to ``scan_out[j]``. Every flip-flop is on a
chain, and clock gates pass the clock while ``scan_en`` is 1. The chain
lengths and order are given by the layout.

Derivative with 256x48 memories
-------------------------------

Release 4.0 adds a derivative of the block whose channel and reference
buffers are 256 words of 48 bits, two samples a word (doc/plan.rst, Derivative
with 256x48 memories). Its ports, their order on each edge, and everything
seen at them, counted in cycles, are those of this specification; the tables
above hold for it unchanged. Only its power, its outline and the places of its
pins differ (doc/integration.rst).

Inside, buffer address *a* of the Capture section is half *a* mod 2 of word
*a* / 2. A read that meets a capture is dropped at every count, as in the
base. Two differences exist at a partition's own ports, none at the block's:

.. list-table::
   :header-rows: 1

   * - case
     - base
     - derivative
     - why no block port sees it
   * - a reset at an edge after the capture counter has passed an even
       address 2\ *k* and before it writes the pair (2\ *k*, 2\ *k* + 1)
     - address 2\ *k* holds the sample of that capture
     - address 2\ *k* keeps its older content; the sample waited in the hold
       register, which the reset leaves unused
     - a reset abandons the update, and every measurement follows the capture
       of its own update, which writes every address again before the first
       read (Update); the read chain issues no read between a reset and the
       next capture's end
   * - a trigger at an edge after the capture counter has passed an even
       address 2\ *k* and before it writes the pair, while the capture runs
     - address 2\ *k* holds the sample of the first capture until the new
       capture writes it again
     - address 2\ *k* keeps its older content until then
     - the top takes no trigger while an update runs (Update), and the new
       capture rewrites address 2\ *k* before its passes read it

Revisions
---------

.. list-table::
   :header-rows: 1

   * - release
     - change
   * - 1.0
     - first release
   * - 1.1
     - no change at the ports
   * - 1.2
     - STATE bit 1, ``refused``: set by a refused trigger or apply command,
       cleared by an accepted one and by reset (The refused bit, under
       Registers). It was 0 before. Made as a metal-only change at the top.
   * - 2.0
     - no change at the ports; a new outline of the block
   * - 2.1
     - no change at the ports or in the behaviour at them; new layouts of
       both levels with the same outlines, at lower power
   * - 3.0
     - no change at the ports or in the behaviour at them, counted in cycles;
       the block is signed off at 128 MHz as well as at 115.2 MHz. At 128 MHz
       a host writes NCO_STEP for its tone after reset, and the settling
       count's reach and the reset hold-off are 11% shorter in time
   * - 4.0
     - no change at the ports or in the behaviour at them; a derivative with
       256x48 memories is added beside the block (Derivative with 256x48
       memories), with its own outline, pin places and power
