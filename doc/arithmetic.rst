Lane arithmetic
===============

Each lane multiplies two BF16 weights by two of the four activations of the
current group and adds both products to one of its four FP32 accumulators.
The products are exact and the three-operand sum is rounded once:

.. code-block:: text

   acc[k] <- round(acc[k] + w0 * a[pos0] + w1 * a[pos1])

``acc[k]`` reads as +0 in the first slot of accumulator ``k`` in a pass
(``ctl_first``). The reference model and the testbench follow the rules
below.

Operand formats
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 52

   * - Format
     - Sign
     - Exponent
     - Fraction
     - Classes
   * - BF16 input
     - bit 15
     - 14:7, bias 127
     - 6:0
     - exponent 0 is a zero of the input's sign, whatever the fraction
       (subnormals are flushed), exponent 255 is an infinity (fraction 0) or
       a NaN, anything else is normal with significand 1.f
   * - FP32 accumulator
     - bit 31
     - 30:23, bias 127
     - 22:0
     - +0, -0, a normal value, an infinity or the canonical NaN
       ``0x7FC00000``. The lane never writes a subnormal.

Products
--------

A product of two normal inputs is exact. The 8-bit significands give a
significand of 15 or 16 bits, and the product's magnitude lies between
:math:`2^{-252}` and :math:`2^{256}`. A product is never rounded, flushed or
overflowed on its own. The sign of every product, zeros included, is the
exclusive OR of the input signs. A zero times a finite value is a zero with
that sign. A zero (flushed subnormals included) times an infinity is a NaN,
an infinity times a nonzero finite value or an infinity is an infinity, and
a NaN input gives a NaN.

Sum and rounding
----------------

The rules are applied in this order to the three operands ``acc``, ``p0`` and
``p1``.

1. If any operand is a NaN, or one operand is +inf and another is -inf, the
   result is ``0x7FC00000``.
2. Otherwise, if any operand is an infinity, the result is that infinity.
3. Otherwise the exact sum ``S`` of the three values is formed. If ``S`` is
   zero, the result is -0 when all three operands are -0 and +0 in every
   other case (for example -0 + 1 - 1 is +0).
4. Otherwise ``|S|`` is rounded to 24 significant bits, to nearest with ties
   to even, with no bound on the exponent. Call the rounded magnitude ``R``.
   If ``R`` is :math:`2^{128}` or more, the result is an infinity with the sign
   of ``S``. If ``R`` is below :math:`2^{-126}`, the result is a zero with the
   sign of ``S``. Otherwise the result is the normal FP32 value ``R`` with the
   sign of ``S``.

Tininess is judged after rounding. :math:`S = 2^{-126} - 2^{-151}` is a tie
that rounds up to :math:`2^{-126}` and stays normal, while
:math:`S = 2^{-126} - 2^{-150}` is exact at 24 bits, lies below
:math:`2^{-126}` and is flushed to +0. The largest finite value
:math:`(2 - 2^{-23}) \cdot 2^{127}` plus :math:`2^{103}` is a tie whose even
neighbour is :math:`2^{128}`, and it becomes +inf.

Accumulator state
-----------------

The 32 value bits of an accumulator have no reset. Each accumulator has a
holds flag instead, which reset and the drain clear, and which every write
sets. A read of an accumulator whose flag is clear gives +0, both in A1 and
in the drain. When a write and a drain clear meet on one accumulator in the
same cycle, the write wins, and the drain returns the value from before it.

Forming the exact sum
---------------------

The datapath works on normalized operands. A nonzero finite operand ``x`` has
its leading one at position ``t(x)``, that is
:math:`2^{t} \le |x| < 2^{t+1}`. An accumulator carries 24 significant bits,
from ``t`` down to ``t - 23``. A product is shifted left by one place in L2
when its top bit is clear, so it occupies the 16 places from ``t`` down to
``t - 15``. L2 also orders the two products by exponent, so that the major
product has ``t`` no smaller than the minor one.

Let ``T`` be the largest ``t`` of the three operands. A2 adds the aligned
operands in a two's-complement window with these places:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Places
     - Content
   * - ``T + 3``
     - sign
   * - ``T + 2`` and ``T + 1``
     - carries. Three values below :math:`2^{T+1}` sum to less than
       :math:`2^{T+3}`.
   * - ``T`` down to ``T - 50``
     - operand bits, exact
   * - ``T - 51``
     - jam bit

Bits of an operand below place ``T - 50`` are cut. If any of them is set, the
operand gets a jam bit at place ``T - 51``, which is added or subtracted with
the operand. The window is 55 bits wide.

When two operands are exact negatives of each other (both nonzero, equal in
exponent and significand, opposite in sign), the sum is the third operand
alone. A1 detects this for all three pairs and passes the third operand
through the window by itself, with ``T`` set to its own position. Without this
rule, the third operand could lie any distance below the window (for example
:math:`p_0 = 2^{100}`, :math:`p_1 = -2^{100}` and ``acc`` = 1.0, whose sum is
exactly 1.0).

Why the window is exact
~~~~~~~~~~~~~~~~~~~~~~~

We show that the window sum ``W`` (jam bits included) rounds to the same 24-bit
value as ``S``, and that ``W`` is zero only when ``S`` is. Flush, overflow and
the result's sign are then the same for both. Let :math:`u = 2^{T-50}` and
name the operands ``X``, ``Y`` and ``Z`` in order of decreasing ``t``, so that
``t(X) = T``. An operand counts as cut when it has a set bit below
``T - 50``. ``X`` is never cut, since its lowest bit is at ``T - 23`` or
above.

In the binade :math:`[2^e, 2^{e+1})` the rounding boundaries, halfway between
neighbouring 24-bit values, are the odd multiples of :math:`2^{e-24}`. For
:math:`e \ge T - 26` they are all multiples of ``u``.

No operand cut
   ``W = S``.

One operand cut
   Let ``V`` be the sum of the window bits without the jam bit, a multiple of
   ``u``. ``S - V`` and ``W - V`` are nonzero, of the same sign and smaller
   than ``u`` in magnitude. If every value within ``2u`` of ``S`` has a
   magnitude of at least :math:`2^{T-26}`, no rounding boundary lies strictly
   between ``V`` and the next multiple of ``u`` on that side. ``S`` and ``W``
   then round alike, also when ``V`` itself is a boundary, because both lie on
   the same side of it. So it suffices that
   :math:`|S| \ge 2^{T-26} + 2u`.

   If :math:`t(Y) \le T - 3`, then :math:`|Y| + |Z| < 2^{T-1}` and
   :math:`|S| > 2^{T-1}`.

   If :math:`t(Y) \ge T - 2`, the lowest bit of ``Y`` is at ``T - 25`` or
   above, so the cut operand is ``Z``, and ``X + Y`` is a multiple of
   :math:`2^{T-25}`. It is not zero, since the pair rule would have applied,
   and therefore :math:`|X + Y| \ge 2^{T-25}`. ``Z`` has a bit below ``T - 50`` and at
   most 24 bits, which gives :math:`|Z| < 2^{T-27}`. Then
   :math:`|S| > 2^{T-25} - 2^{T-27} = 3 \cdot 2^{T-27}`, which is more than
   :math:`2^{T-26} + 2u`. This is the case of massive cancellation between two
   operands while the third is far smaller.

Two operands cut
   The cut operands are ``Y`` and ``Z``, with :math:`t(Y) \le T - 28`. Both
   ``|Y| + |Z|`` and the window forms of ``Y`` and ``Z`` with their jam bits
   stay below :math:`2^{T-26}`. ``X`` is itself a 24-bit value, and the
   nearest rounding boundary to it lies at least :math:`2^{T-25}` away (half a
   unit of the binade below when ``X`` is a power of two). Both ``S`` and
   ``W`` round to ``X``.

``W`` is not zero when an operand is cut. With one cut it differs from a
multiple of ``u`` by ``u/2``, and with two it lies within
:math:`2^{T-26}` of ``X``.

The argument needs 50 places below ``T``, and it also shows which jam bits
matter. The major product can only be cut when it has a set bit below
``T - 50``, so :math:`t \le T - 36`. ``X`` is then the accumulator, and both
products are smaller than :math:`2^{T-35}`. ``S`` and ``W`` lie within
:math:`2^{T-34}` of ``X``, whose nearest rounding boundary is at least
:math:`2^{T-25}` away, and both round to ``X`` with or without the major
product's jam bit. The datapath therefore keeps jam bits for the accumulator
and the minor product only. A jam bit is set when the operand's shift exceeds
its count of trailing zeros plus 27 (accumulator) or 35 (product).

Signs and rounding in the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When two or three operands are negative, A1 flips every sign and marks the
result to be negated, so at most one operand is subtracted. A1 names that
operand with a two-bit code (none, accumulator, major or minor product). A2
inverts that operand, compresses the three terms to two and forms both
``A + B`` and ``A + B + c``, where ``c`` is 1 when an operand is subtracted.
The second is the true sum. When it is negative, its magnitude is the
complement of the first, which saves a separate negation.

The three shift amounts and the subtract code steer every place of the
window, so A1 writes each of them into four registers. Copy ``c`` serves
window bits ``14c`` to ``14c + 13`` (the last one bits 42 to 54), where A2
decodes it into the selects of three 4:1 shift levels (two shift bits each)
and one inversion per operand. A single register would drive about 75 pins,
over the limit of 24.

A3 counts the leading zeros of the 54-bit magnitude and shifts it left by the
count rounded down to a multiple of four, so that the leading one lies in the
top four places. A4 shifts by the remaining zero to three places. The kept 24
bits, a guard bit and the OR of all lower bits (the sticky bit, which takes in
the jam position) then drive the rounding in A4. A3 passes on places 52 to
26 of its shifted magnitude and the OR of places 25 to 0, which end up below
the guard bit whatever the remaining shift. Place 53 holds the leading one or
a zero and is not kept. The result's exponent is ``T + 2`` minus the
leading-zero count, plus one when the rounding carries out. A3 prepares the
overflow and flush decisions for both carry outcomes, and A4 selects one.

The normalization is split this way to balance the stages. With the whole
shift in A3, the rounding decision ended A3's longest path, and A4 held only
the increment and the result select.

Worked examples
---------------

Operands are in hex, accumulators as FP32 and weights and activations as
BF16.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 8 8 12 44

   * - acc
     - w0
     - a0
     - w1
     - a1
     - result
     - case
   * - 3F800000
     - 5880
     - 5880
     - D880
     - 5880
     - 3F800000
     - pair rule, 1.0 is far below the window of :math:`2^{100}`
   * - 2B800000
     - 44C0
     - 4480
     - C48A
     - 44B2
     - 44400000
     - :math:`1.5 \cdot 2^{20} - (1.5 \cdot 2^{20} - 768) + 2^{-40}`, ``acc`` is
       cut after the cancellation
   * - 38000001
     - 44C0
     - 4480
     - C48A
     - 44B2
     - 44400001
     - as above with ``acc`` just over the half unit of 768, whose low bits
       reach the result through the jam bit
   * - 3F800000
     - 3980
     - 3980
     - 3080
     - 3080
     - 3F800001
     - 1 + :math:`2^{-24}` + :math:`2^{-60}`, a tie broken upward by a jam bit
   * - 3F800000
     - 3980
     - 3980
     - 0000
     - 0000
     - 3F800000
     - 1 + :math:`2^{-24}`, a tie to even
   * - 00800000
     - 9980
     - 1A00
     - 0000
     - 0000
     - 00800000
     - :math:`2^{-126} - 2^{-151}` rounds up to the smallest normal
   * - 00800000
     - 9A00
     - 1A00
     - 0000
     - 0000
     - 00000000
     - :math:`2^{-126} - 2^{-150}` is flushed
   * - 7F7FFFFF
     - 5980
     - 5900
     - 0000
     - 0000
     - 7F800000
     - a tie at the largest finite value overflows
   * - 80000000
     - 8001
     - 3F80
     - 8000
     - 3F80
     - 80000000
     - three negative zeros, one from a flushed subnormal
   * - 80000000
     - 3F80
     - 3F80
     - BF80
     - 3F80
     - 00000000
     - an exact zero sum is +0
   * - 00000000
     - 7F80
     - 0001
     - 0000
     - 0000
     - 7FC00000
     - infinity times a flushed subnormal
