==========
Arithmetic
==========

Every box contains the exact box of its node. Rounding to nearest anywhere
ahead of the lanes would break this: with scale ``2^-30`` and bias 1.0 the
offset rounds to 1.0 and the box comes out short by ``2^-30``. Every value
ahead of the box is therefore carried as an interval that contains the exact
value, and every rounding is directed outward. The procedure below defines the
result bit for bit. The reference model computes it in exact rational
arithmetic followed by the stated roundings.

Number set
==========

Results are taken from the set F of FP32 values without subnormals: zero
(always encoded as ``+0``, ``0x00000000``), the normal numbers and the two
infinities. ``RD(x)`` is the largest element of F that is not above ``x`` and
``RU(x)`` the smallest that is not below it. So a result of magnitude below
``2^-126`` rounds outward to zero or to ``2^-126`` of its sign, a result above
the largest finite value rounds down to that value and up to ``+inf``, and a
negative one below ``-max`` rounds down to ``-inf``.

Record values that are NaN, infinite or subnormal make the triangle malformed
(see the specification), so every FP32 input is zero or normal. ``-0`` is read
as zero. FP16 directions may be subnormal.

An interval ``[lo, hi]`` is negative when ``lo < 0``. Otherwise it is
non-negative. The intervals of offsets and directions come from one rounding of
one exact value, so they never contain zero inside: both ends have the sign of
the exact value, or both are zero.

Offsets
=======

For a node with heights ``hmin`` and ``hmax`` (integers 0 to 2047), scale ``s``
and bias ``b``:

* ``E1 = s hmin + b`` and ``E2 = s hmax + b``, exactly;
* if the sign bit of ``s`` is 0, ``Emin = E1`` and ``Emax = E2``, else the two
  are swapped;
* ``Omin = [RD(Emin), RU(Emin)]`` and ``Omax = [RD(Emax), RU(Emax)]``.

Each offset end is a single rounding of the exact value.

Directions
==========

A node corner of depth up to 3 lies on the grid of eighths of the base
triangle, at weights ``(w0, w1, w2) / 8`` of the root corners with
``w0 + w1 + w2 = 8``. Each direction component is computed exactly as
``(w0 D0 + w1 D1 + w2 D2) / 8`` from the FP16 record values and rounded once,
to ``[RD, RU]``. The exact value is a multiple of ``2^-27`` below ``2^17`` in
magnitude, so it is zero or normal, and the interval is a single point when
the value fits in FP32.

Positions
=========

The root corners are the single points ``[Pi, Pi]``. A child corner that is the
midpoint of the parent corners ``X`` and ``Y`` is, per axis,
``[RD((X.lo + Y.lo) / 2), RU((X.hi + Y.hi) / 2)]``. Corners are derived along
the node's path from the root, with the child rule of the specification. The
operands of each midpoint are the parent's corners, so a corner that two nodes
share has the same interval in both.

The corner generator keeps each root midpoint as its lower bound and bits 0
and 23 of its upper bound. Both bounds come from one rounded sum, so they are
equal, one step apart in their bit patterns (bit 0 differs), or, below the
normal range, zero and the smallest normal of the sign of the sum (only bit 23
differs). The upper bound is rebuilt from these when a job reads the midpoint.

Lane operation
==============

A box takes 18 operations: prism corner ``i`` (0 to 2) with offset ``Oe``
(``e`` = min or max), on axis ``a``. With ``P = [pl, ph]`` the position,
``D = [dl, dh]`` the direction and ``O = [ol, oh]`` the offset, the near end of
an interval is the end nearer to zero (``lo`` if non-negative, ``hi`` if
negative) and the far end the other one.

* When ``D`` and ``O`` are both non-negative or both negative, the lower term is
  ``near(D) near(O)`` and the upper term ``far(D) far(O)``.
* Otherwise the lower term is ``far(D) far(O)`` and the upper term
  ``near(D) near(O)``.
* ``lower = RD(pl + lower term)`` and ``upper = RU(ph + upper term)``, each sum
  exact and rounded once.

A product with a zero factor is zero, also when the other factor is infinite.
An infinite term gives an infinite result of its own sign. Only offset ends can
be infinite, and the choice of ends puts an infinite term only where it widens
the box.

Box
===

Per axis, the box minimum is the least of the six lower results and the box
maximum the greatest of the six upper results, with ``-inf`` below every finite
value and ``+inf`` above.

Accuracy
========

The bound below is derived from the steps above and is held by the reference
model's own test on every case it generates.

For a node of depth ``d`` (0 for the base-triangle box), take on each axis

::

    M = max|Pi| + max|Di| max(|E1|, |E2|)

with ``Pi`` and ``Di`` the record's corner positions and directions on that
axis and ``E1`` and ``E2`` the node's exact offsets. When ``max(|E1|, |E2|)``
does not exceed the largest finite FP32 value and ``M`` is below ``2^127``,
every face of the box lies outside the exact face by at most

::

    (max(d, 2) + 2) 2^-23 M + (d + 2 + 2 max|Di|) 2^-126

A directed rounding moves a value ``y`` by less than ``2^-23 |y|``, or by less
than ``2^-126`` when ``|y|`` is below ``2^-126``. A face collects ``d``
midpoint roundings and one rounding each of the direction, the offset and the
sum, which comes to ``max(d + 1, 3)`` units of ``2^-23 M`` to first order. The
extra unit covers the second-order terms, and the second term covers the
outward flush in the midpoints, the offset and the sum.

Outside these conditions the box still contains the exact box, but its size is
not bounded. A maximum whose exact value is above the largest finite value is
``+inf``, and a minimum whose exact value is below its negative is ``-inf``.
An offset beyond the range has the largest finite value of its sign as its near
end and an infinity as its far end, so a face that takes the near end can be
loose by any amount.
