Search arithmetic
=================

This chapter defines every number that a search produces, bit for bit. The
reference model in ``model/`` implements it, and the RTL must match the model
exactly. Signed values are two's complement.

Samples
-------

The front end supplies one complex sample per ``fe_clk`` rising edge. Each
component has a sign bit and a magnitude bit.

=====  ==========  =====
sign   magnitude   value
=====  ==========  =====
0      0           +1
0      1           +3
1      0           -1
1      1           -3
=====  ==========  =====

``fe_i[1]`` and ``fe_q[1]`` are the sign bits, ``fe_i[0]`` and ``fe_q[0]`` the
magnitude bits. Sample n of a capture is stored as the nibble
``{fe_i[1], fe_i[0], fe_q[1], fe_q[0]}`` in bits ``[4k+3:4k]`` of store word
``w = n / 16``, with ``k = n mod 16``. Word w lies in sample-store macro
``w[10:9]`` at row ``w[8:0]``. A capture holds 2,048 words, that is 32,768
samples or 16 ms.

Carrier wipe-off
----------------

A hypothesis carries a 32-bit frequency word F. The carrier phase of sample n
is ``phase(n) = (n * F) mod 2^32``, so the first sample of the store has phase
0. The table index is ``j = phase(n)[31:26]``. The table holds
``cos_t[j] = round(7 cos(2 pi j / 64))`` and ``sin_t[j] = round(7 sin(2 pi j /
64))``, both in -7 to +7 (no value lies on a tie). The sample ``s = I + jQ``
is rotated by the conjugate phase:

* ``r_I = I * cos_t[j] + Q * sin_t[j]``
* ``r_Q = Q * cos_t[j] - I * sin_t[j]``

No table entry has both parts at 7 in magnitude, so each rotated component lies
in -30 to +30.

Fold
----

The store holds sixteen 1 ms code periods of 2,048 samples. Period-buffer entry
a (0 to 2,047) receives the sum of the rotated samples ``n = 2048 p + a`` for
p = 0 to 15, in order of n. Each component is a 16-bit signed sum and cannot
exceed 480 in magnitude. The first period overwrites the entry, so no clearing
pass is needed.

Entry a lies in bank ``B(a)``, the XOR over i of ``v[i]`` where ``a[i]`` is 1,
with ``v[i] = (i mod 3) + 1`` as a 2-bit value. Its row in that bank is
``a[10:2]``. The 32-bit bank word holds I in bits [15:0] and Q in bits
[31:16].

Forward transform
-----------------

The forward transform is a 2,048-point radix-2 decimation in frequency, in
place, natural order in and bit-reversed order out. It has eleven stages, f = 0
to 10. Stage f pairs entries a and ``b = a + 2^s`` with ``s = 10 - f`` and
``a[s] = 0``. With A and B the stored values of a and b:

1. ``S = A + B`` and ``D = A - B``, 17 bits each.
2. If bit f of the scaling register is set, ``S = S >>> 1`` and ``D = D >>> 1``
   (arithmetic shift, rounding toward minus infinity).
3. Entry a receives ``sat16(S)``.
4. For f below 10, entry b receives ``sat16(rnd(D * conj(W)))``, with the
   twiddle ``W = Wc(e) + j Ws(e)`` and ``e = (a mod 2^s) * 2^(10-s)``.
5. For f = 10 every twiddle is 1. Entry b receives
   ``sat16(rnd(D * conj(16 G[b])))``, where ``G[b]`` is entry b of the selected
   code spectrum.

The twiddle table holds, for e = 0 to 1,023,
``Wc(e) = clamp(round(2048 cos(2 pi e / 2048)))`` and
``Ws(e) = clamp(round(2048 sin(2 pi e / 2048)))``, where round goes to the
nearest integer (ties away from zero) and clamp limits to -2047 to +2047.

Products are exact. For operands ``x = x_r + j x_i`` and 12-bit ``y = y_r + j
y_i``, ``x * y`` has real part ``x_r y_r - x_i y_i`` and imaginary part ``x_r
y_i + x_i y_r``, and ``x * conj(y)`` has ``x_r y_r + x_i y_i`` and ``x_i y_r -
x_r y_i``. ``rnd(z) = (z + 1024) >>> 11`` is applied to each part. ``sat16``
limits each part to -32,768 to +32,767.

Inverse transform
-----------------

The inverse transform is a 2,048-point radix-2 decimation in time, in place,
bit-reversed order in and natural order out. It has eleven stages, i = 0 to
10, and stage i pairs a and ``b = a + 2^i`` with ``a[i] = 0``.

1. For i = 0, ``A' = sat16(rnd(A * conj(16 G[a])))`` and ``T = B``.
2. For i above 0, ``A' = A`` and ``T = rnd(B * W)`` with
   ``W = Wc(e) + j Ws(e)`` and ``e = (a mod 2^i) * 2^(10-i)``. T fits in 17
   bits.
3. ``X = A' + T`` and ``Y = A' - T``, 18 bits each.
4. If bit 11 + i of the scaling register is set, ``X = X >>> 1`` and
   ``Y = Y >>> 1``.
5. Entry a receives ``sat16(X)`` and entry b ``sat16(Y)``.

Every entry is therefore multiplied by the conjugate spectrum exactly once, the
odd entries in forward stage 10 and the even ones in inverse stage 0. Output a
of the last inverse stage is the circular correlation at code phase a, in
samples. The peak lanes take it from the butterflies, and the stage writes
nothing back, since the next fold overwrites every entry before reading it.

Saturation
----------

Every complex ``sat16`` result counts one event when its real part, its
imaginary part or both lay outside the 16-bit range. The count covers one whole hypothesis, saturates at 65,535,
and is reported with the result.

Peaks
-----

The magnitude of entry a after the last inverse stage is
``M(a) = X_r^2 + X_i^2``, a 32-bit unsigned value. The result is the four
entries with the largest M, ordered by M descending and, for equal M, by a
ascending. Each peak reports its code phase a (11 bits) and M.
