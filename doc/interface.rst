Interface
=========

Terrapin-CFR has four independent lanes. Each lane takes one 64-bit beat of two complex
samples per ``clk_in`` cycle and returns one clipped complex sample and one supply target per
``clk_dfe`` cycle. This chapter gives everything that can be seen at the ports: signal timing,
number formats, the datapath arithmetic, the configuration requests and their replies, muting,
and resets. A model that follows it is bit-exact and cycle-exact to the block, except for a table
write that a reset cuts off (section Resets), which this chapter leaves to the block.

Clocks and cycle numbering
--------------------------

``clk_dfe`` runs at 983.04 MHz and ``clk_in`` at 491.52 MHz. Both come from one PLL, and every
rising edge of ``clk_in`` coincides with a rising edge of ``clk_dfe`` (a common edge).
In this chapter, clk_dfe edges are numbered, and a beat captured on the common edge ``c`` is
said to be captured at ``c``. Common edges have even numbers. A value "driven at edge e" is
launched by the block's output registers at edge ``e`` and is sampled by the receiver at
edge ``e + 1``.

Ports
-----

=================  =====  =========  ======================================================
Port               Width  Clock      Description
=================  =====  =========  ======================================================
``clk_dfe``        1                 core clock, 983.04 MHz
``clk_in``         1                 input clock, 491.52 MHz, phase-locked to clk_dfe
``rst_dfe_n``      1      async      reset of the clk_dfe domain, active low
``rst_in_n``       1      async      reset of the clk_in domain, active low
``s_axis_tdata``   256    clk_in     lane n in bits 64n+63 to 64n
``s_axis_tvalid``  4      clk_in     one bit a lane, no backpressure
``s_axis_tuser``   4      clk_in     1 marks a configuration beat
``m_iq_tdata``     128    clk_dfe    lane n in bits 32n+31 to 32n
``m_iq_tvalid``    4      clk_dfe    one bit a lane
``m_iq_tuser``     4      clk_dfe    1 marks a reply word
``m_env_tdata``    64     clk_dfe    lane n in bits 16n+15 to 16n
``m_env_tvalid``   4      clk_dfe    one bit a lane
``scan_en``        1      test       scan shift enable, 0 in functional operation
``scan_in``        9      test       chains 0 to 7 on clk_dfe (two a lane), chain 8 on clk_in;
                                     ignored while ``scan_en`` is 0
``scan_out``       9      test       0 until the chains are stitched
=================  =====  =========  ======================================================

There is no ready signal on any stream. The DPD block and the supply-modulator interface must
take every word in the cycle that it is driven.

Data formats
------------

A data beat holds two samples. Sample 0 is earlier in time and sits in bits 31 to 0,
sample 1 in bits 63 to 32. Within a 32-bit sample, I is in bits 15 to 0 and Q in bits 31
to 16. Both are 16-bit two's complement. The I/Q output word has the same layout.
The supply target on ``m_env_tdata`` is a 16-bit unsigned code.

Slots and latency
-----------------

Each beat of a lane becomes two consecutive slots of that lane, sample 0 first. A slot is
valid when it carries a sample that the lane has taken (see below). Every other slot is
invalid and enters the datapath as the zero sample.

================================  ===========================================================
Quantity                          Value
================================  ===========================================================
I/Q latency ``L``                 156 clk_dfe cycles: sample 0 of a beat captured at ``c`` is
                                  driven on ``m_iq`` at edge ``c + 156``, sample 1 at
                                  ``c + 157``
Envelope lead                     ``15 - align`` slots: at the edge where slot ``s`` is on
                                  ``m_iq``, ``m_env`` carries the target of slot
                                  ``s + 15 - align``
Reply latency                     156 cycles: a request captured at ``c`` is answered at edge
                                  ``c + 156``, in the place of its own first slot
================================  ===========================================================

The latency does not depend on the sliding-minimum window, on register settings or on traffic.

A slot of a live lane is valid when its beat has ``s_axis_tvalid`` high and ``s_axis_tuser``
low and the beat is taken. ``m_iq_tvalid`` is high for exactly the valid slots and for reply
words. Whenever ``m_iq_tvalid`` is low, ``m_iq_tdata`` and ``m_iq_tuser`` are 0. Whenever
``m_env_tvalid`` is low, ``m_env_tdata`` is 0.

Datapath
--------

The processing below is defined on the slot sequence of one lane, counted from the lane's
last restart (slot position ``p = 0`` is the first slot of the unmute beat). Invalid slots are
processed like any other with I = Q = 0. Integer division and shifts of non-negative numbers
round down. ``>>>`` is an arithmetic shift, which rounds toward minus infinity.

Magnitude
~~~~~~~~~

The magnitude is formed by a vectoring CORDIC with 2 guard bits and 16 iterations::

    x = |I| << 2 ;  y = |Q| << 2
    for i in 0 .. 15:
        if y >= 0:  x, y = x + (y >>> i), y - (x >> i)
        else:       x, y = x - (y >>> i), y + (x >> i)
    mag = x >> 2

``mag`` is a 17-bit unsigned number in CORDIC units, which carry the gain
K = 1.6467602. Over every possible input its error against K·sqrt(I² + Q²) lies between
-2.23 and +3.36 LSB. The largest value is 76,312, for I = Q = -32,768.

Clip gain
~~~~~~~~~

With threshold ``T`` (17 bits, CORDIC units), the gain of slot ``p`` is::

    g[p] = 32768                        if mag[p] <= T
    g[p] = (T * 32768) / mag[p]         otherwise (integer division)

A gain is unsigned with 32768 meaning 1.0. The sliding minimum over ``W`` slots and the
8-slot boxcar give the applied gain::

    m[p] = min(g[p - W + 1], ..., g[p])
    G[p] = (m[p + D - 7] + ... + m[p + D]) / 8      with D = W/2 + 3

Gains of slot positions before 0 count as 32768. ``W`` is 18 in this release (the build
parameter ``WINDOW``, even, 12 to 24). Because ``D`` lies between 7 and ``W - 1``, every
``m`` in the boxcar includes ``g[p]``, so ``G[p] <= g[p]``.

Clipped output
~~~~~~~~~~~~~~

The output sample and the clipped magnitude are::

    I' = trunc(I * G[p] / 32768) ;  Q' = trunc(Q * G[p] / 32768)
    a[p] = (mag[p] * G[p]) / 32768

``trunc`` rounds toward zero. The clip property follows from the magnitude's error bound:
K·sqrt(I'² + Q'²) <= T + 2.23 for every valid slot.

Shaping table
~~~~~~~~~~~~~

The 64-entry table maps the clipped magnitude to a supply target. Each entry holds a 16-bit
unsigned value and a 12-bit two's-complement slope::

    u = a[p] >> 1                   (16 bits)
    k = u >> 10  ;  f = u & 1023
    t = value[k] + ((slope[k] * f) >>> 6)
    t = min(max(t, 0), 65535)
    c[p] = min(max(t, floor), ceiling)      for a valid slot
    c[p] = min(max(0, floor), ceiling)      for an invalid slot

The table is not cleared by reset. Software must write all 64 entries before the first
unmute, and an entry that was never written gives an undefined target.

Rise limit
~~~~~~~~~~

The rise limit is applied backwards over windows of 32 slots, aligned so that window ``k``
holds positions ``32k`` to ``32k + 31``. Each window is seeded by a short recursion over the
first 16 positions of the next window. With ``up`` the rise step::

    step(a, q) = a          if a + up >= q
               = q - up     otherwise

    s = c[32k + 47]
    for j = 32k + 46 down to 32k + 32:  s = step(c[j], s)
    r[32k + 31] = step(c[32k + 31], s)
    for j = 32k + 30 down to 32k:       r[j] = step(c[j], r[j + 1])

``step(a, q)`` equals max(a, q - up). When ``ceiling - floor <= 16 * up`` (the programming
rule for the rise limit), ``r`` equals the exact backward recursion over all later slots, and
``r[p + 1] - r[p] <= up`` everywhere.

Fall limit
~~~~~~~~~~

The fall limit is a forward recursion with the fall step ``down``::

    e[p] = r[p]             if r[p] + down >= e[p - 1]
         = e[p - 1] - down  otherwise

with ``e[-1] = 0``. The result never rises faster than ``r`` and never falls by more than
``down`` in one slot. Since every ``c`` lies between floor and ceiling, so does every ``e``.

Output
~~~~~~

``m_iq_tdata`` carries ``{Q', I'}`` of a valid slot. ``m_env_tdata`` carries ``e`` of the slot
that leads by ``15 - align``.

Muting
------

After ``rst_dfe_n`` every lane is muted. A lane is in one of three states.

=========  ===================================================================================
State      Behaviour
=========  ===================================================================================
live       beats are taken, the datapath runs, ``m_env_tvalid`` is high from its restart on
draining   after a mute request: later beats are not taken, the datapath still runs and
           ``m_env_tvalid`` stays high until the mute's reply has been driven
muted      the datapath clock is stopped, no beat is taken, ``m_env_tvalid`` is low
=========  ===================================================================================

A mute request captured at ``c_m`` (beat ``b_m = c_m / 2``) moves a live lane to draining.
No beat after it is taken. The lane becomes muted after edge ``c_m + 156``, at which the
mute's reply is driven, and ``m_env_tvalid`` falls after that edge. While draining, the
envelope falls from its last target toward the floor by at most ``down`` a slot.

An unmute request captured at ``c_u`` on a muted lane restarts the lane. The datapath starts
again from its reset state, and the first slot of the unmute beat is slot position 0. Beats
``b_u + 1`` to ``b_u + 8`` are not taken, so that the envelope can rise from the floor before
the first sample. Requests in those beats are accepted as in any other beat. The first beat that
can be taken is ``b_u + 9``. ``m_env_tvalid`` rises at edge ``c_u + 141 + align``, showing
position 0, and the first 18 slots reach it at floor level or on a ramp of at most ``up`` a
slot.

An unmute request on a draining lane (one captured at or before edge ``c_m + 154``) cancels the
mute without a restart. Beats from ``b_u + 1`` on are taken, and ``m_env_tvalid`` never falls.
A mute on a draining or muted lane and an unmute on a live lane change nothing.

Mute and unmute act a fixed number of beats after the request on every lane, whichever lane
the parser serves first, so lanes unmuted on one beat restart on the same beat.

Configuration requests
----------------------

A beat with ``s_axis_tvalid`` and ``s_axis_tuser`` both high is a request for its own lane.
Its two slots are invalid.

===========  ==========  ======================================================
Bits         Field       Meaning
===========  ==========  ======================================================
63 to 60     opcode      1 register write, 2 table write, 3 status read
59 to 52     address     register number or table entry
51 to 32     reserved    ignored
31 to 0      data        write data
===========  ==========  ======================================================

=======  ==========  =====  ========  =====================================================
Address  Register    Bits   Reset     Meaning
=======  ==========  =====  ========  =====================================================
0        threshold   16:0   131071    clip threshold ``T`` in CORDIC units
1        rise_step   15:0   65535     rise step ``up``
2        fall_step   15:0   65535     fall step ``down``
3        floor       15:0   0         lowest target
4        ceiling     15:0   65535     highest target
5        align       3:0    0         envelope delay, 0 to 15 slots
6        mute        0      1         1 mutes the lane, 0 unmutes it
=======  ==========  =====  ========  =====================================================

Data bits above a register's width are ignored. A table write takes the entry number from
address bits 5 to 0, the value from data bits 15 to 0 and the slope from data bits 27 to 16.

Writes other than to ``mute`` are executed only while the lane is muted. A write sees the lane
state as a status read does, one clk_dfe edge after its capture. Software must keep
``floor <= ceiling`` and ``ceiling - floor <= 16 * rise_step``. Where these rules are broken,
the datapath still computes exactly as above.

Replies
-------

Every request that is accepted gets exactly one reply word on its lane's ``m_iq`` stream,
with ``m_iq_tvalid`` and ``m_iq_tuser`` high, at edge ``c + 156``. That is the place of the
request's own first slot, so a reply never displaces a sample. Replies leave in request order
in every lane state, including after the lane's clock has stopped.

===========  ==========  ===========================================================
Bits         Field       Meaning
===========  ==========  ===========================================================
31 to 28     opcode      the request's opcode
27 to 26     result      0 done, 1 refused, 2 unknown opcode or address
25 to 24     reserved    0
23 to 16     address     the request's address
15 to 0      status      status bits for a status read, else 0
===========  ==========  ===========================================================

An unknown opcode, a register address above 6 or a table address above 63 gives result 2 in every
lane state and changes nothing. The address of a status read is not decoded. A mute or unmute that
changes nothing still gives result 0. A register write other than ``mute``, or a table write, to a
live or draining lane gives result 1 and changes nothing.

======  ==========  =================================================================
Bit     Name        Meaning
======  ==========  =================================================================
0       muted       the lane is muted
1       draining    the lane is draining
2       overrun     a request was discarded since the last status read (cleared by
                    this read)
15:3    reserved    0
======  ==========  =================================================================

The status describes the lane as it is one clk_dfe edge after the read's capture, so a
read captured at ``c_m + 154`` or earlier still sees ``draining``.

Request rate
------------

Each lane may have at most two requests outstanding, and a request is outstanding from its
capture until its reply is driven. Requests of one lane must also be at least two beats
apart. A request captured at beat ``b`` is therefore accepted only when the lane accepted no
request at beat ``b - 1`` and fewer than two in beats ``b - 77`` to ``b - 1``. A request that
breaks this is discarded: it is not executed, gets no reply, and sets ``overrun``. A discarded
mute or unmute changes nothing.

Resets
------

Both resets may fall and rise at any time. Each passes a two-flop synchronizer in its own
domain, on entry as on release.

============  ==================  ==============================================================
Reset         Minimum low time    What it does alone
============  ==================  ==============================================================
rst_dfe_n     4 clk_dfe cycles    mutes every lane, returns every register to its reset value,
                                  clears outstanding replies, the rate rule's count of accepted
                                  requests and ``overrun``, and drives every ``tvalid`` low;
                                  beats captured meanwhile are not taken
rst_in_n      4 clk_in cycles     clears the input capture; no beat is taken, so live lanes see
                                  a gap of invalid slots and carry on
============  ==================  ==============================================================

The clk_dfe domain enters reset at the third clk_dfe edge after ``rst_dfe_n`` falls, and all
outputs are low from that edge. The clk_in domain likewise enters reset at the third clk_in edge
after ``rst_in_n`` falls, so beats captured at the first two clk_in edges after the fall are still
taken. A beat is taken only when both domains are out of reset: after ``rst_in_n`` rises, the first
beat that can be taken is captured at the third clk_in edge after the rise; after ``rst_dfe_n``
rises, at the second clk_dfe edge after the rise. A beat that a reset keeps from being taken is not
discarded and sets no ``overrun``. Replies that were outstanding at a ``rst_dfe_n`` are lost, and
the table keeps its contents. A table write captured at least five clk_dfe edges before the domain
enters reset is executed; a later one may be lost, and its entry then holds either its old or its
new value.

Scan
----

``scan_en`` is 0 in functional operation. With ``scan_en`` high every register of the block
shifts along its chain at up to 100 MHz. The clock gates are held open by ``scan_en``.

Revisions
---------

The block is built in four revisions from one RTL. ``base`` is described above. ``eco_a`` adds
change A, ``eco_b`` adds change B, and ``eco_ab`` adds both. Ports, latencies, request rules and
resets are the same in every revision.

==========  ========  ========  ==================================================================
Revision    Change A  Change B  Difference at the ports
==========  ========  ========  ==================================================================
base        no        no
eco_a       yes       no        ``m_env_tdata`` holds for one slot after a rise instead of falling
eco_b       no        yes       status bit 3 reports a ceiling clip
eco_ab      yes       yes       both
==========  ========  ========  ==================================================================

Change A: no fall step after a rise
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot ``p`` is a rise when ``e[p] > e[p - 1]``. The forward pass takes no fall step on the
slot after a rise::

    d[p] = 0                if e[p - 1] > e[p - 2]
         = down             otherwise

    e[p] = r[p]             if r[p] + d[p] >= e[p - 1]
         = e[p - 1] - d[p]  otherwise

with ``e[-1] = e[-2] = 0``. Slot 0 after a restart therefore always takes ``e[0] = r[0]``, and
when ``r[0]`` is above 0 slot 0 is a rise, so slot 1 gives ``max(r[1], e[0])``. This holds for the
unmute ramp too: its first slot starts from 0, whatever the floor is, and every slot of the ramp
that rises is followed by one that follows the backward pass or holds.

A skipped step holds ``e[p - 1]``, which is then above ``r[p]`` and so above the floor. The floor
is reached only through ``e[p] = r[p]``, as in the base. For a rise followed by targets at the
floor (``r = F, F + h, F, F, ...`` with ``h`` above ``down``) the envelope is ``F, F + h, F + h,
F + h - down, ...`` down to ``F``. The result still never falls by more than ``down`` in a slot,
lies between floor and ceiling, and never rises faster than ``r``. While a lane drains, the
envelope falls toward the floor in the same way.

Change B: ceiling clip flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 3 of the status, ``clipped``, reports that the ceiling limited a target since the last status
read of the lane. A slot is clipped when ``max(t, floor) > ceiling`` (Shaping table), which for an
invalid slot means ``floor > ceiling``. Every slot that the datapath processes counts, valid or
not, while the lane is live or draining. The clamp of the slot of position ``p`` acts at edge
``c_s + 52``, where ``c_s`` is the capture edge of the beat that holds the slot for sample 0
and one edge later for sample 1. After an unmute captured at ``c_u`` the datapath clock runs
again from edge ``c_u + 2``, and at edges ``c_u + 2`` to ``c_u + 51`` the clamp acts on invalid
slots ahead of position 0. These count only when ``floor > ceiling``. After a mute the clock stops at edge ``c_m + 157``,
one edge after the mute's reply, and the clamp at that edge does not count, because the lane is
muted by then.

=======  ==========  =================================================================
Bit      Name        Meaning
=======  ==========  =================================================================
3        clipped     a target was limited by the ceiling since the last status read
                     (cleared by this read)
15:4     reserved    0
=======  ==========  =================================================================

A status read captured at ``c`` reports the flag as it is after edge ``c``, so it includes the
clips that acted up to that edge, and clears it at edge ``c + 1``. A clip that acts at edge
``c + 1`` itself is not in this reply and leaves the flag set for the next read, so no clip is
lost. The flag keeps its value across a mute, a drain and an unmute, since a restart does not
clear it. While the lane is muted its
datapath clock is stopped, so no clip can set the flag, and a status read clears it as in any
other state. ``rst_dfe_n`` clears it. ``rst_in_n`` alone does not change it, and the invalid
slots that it causes count like any other.
