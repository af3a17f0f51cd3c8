=====================================
nepheline-qrd QR Solver Specification
=====================================

1. Design
=========

The QR solver takes snapshot matrices of up to 256 rows by 32 antenna columns of
complex 16-bit samples, appends up to 12 reference columns from a host-loaded
reference store, factors the matrix by modified Gram-Schmidt (MGS) in IEEE binary32
and back-substitutes to beam weights. The solver subsystem is the silicon RTL. On the
FPGA prototype it is wrapped by the platform: the LVDS sample receiver and speed
bridge, the LVDS weight transmitter, the HyperRAM trace and replay path and the USB
host bridge.

The sizes handled by the subsystem are given below. The column buffers, R store and
reference store are sized for r = 12, so one image serves both releases.

.. table:: Matrix sizes

   ==========================  ==========  ==================
   Quantity                    Symbol      Range
   ==========================  ==========  ==================
   Rows (snapshots)            m           1 to 256
   Antenna columns             n           1 to 32
   Reference columns           r           1 to 12
   Total columns               N = n + r   2 to 44
   Row groups                  G           ceil(m / 8)
   ==========================  ==========  ==================

Column c < n is antenna channel c and column n + j is reference j. Lane L (0 to 7)
owns rows k = 8t + L of row group t.

2. Arithmetic
=============

The bit-exact model, the RTL and the float32 reference follow the order of this
section. The order does not depend on pipeline depth, so a build with more stages
gives the same bits.

2.1 Number format
-----------------

Numbers are IEEE binary32 with round to nearest even (RN below). A subnormal operand
is read as zero of the same sign before any other step. A result is flushed to zero
of the same sign when its magnitude, rounded to 24 bits with an unbounded exponent, is
below 2^-126, so a value that rounds up to 2^-126 stays the smallest normal. Overflow
gives infinity of the result's sign. An invalid operation (inf - inf, 0 x inf) or a
NaN operand gives the canonical NaN 0x7FC00000. The sum of x and -x is +0, and the sum
of two -0 is -0. Subtraction a - b is a + b with the sign of b inverted.

A complex value occupies a 64-bit word with the real part in bits [63:32] and the
imaginary part in bits [31:0]. A captured sample is a 32-bit word with I (signed
int16) in bits [15:0] and Q in bits [31:16]. I converts exactly to the real part and
Q to the imaginary part.

2.2 Element operations
----------------------

A lane has three binary32 multipliers. A general complex product a x b uses the
three-multiplication form::

   t1 = RN(br * RN(ar + ai))
   t2 = RN(ar * RN(bi - br))
   t3 = RN(ai * RN(br + bi))
   re = RN(t1 - t3)
   im = RN(t1 + t2)

Inside every product and sum the first operand is the one written first. The operand
roles of each use are fixed as follows, with q = (qr, qi) a normalized pivot element,
u = RN(qr + qi) and v = RN(qr - qi) kept with q in the lane's q cache, x an element of
a later column and R an entry of the R store.

.. table:: Operand roles of the three-multiplication product

   =======================  ============  ============  ============================
   Use                      a             b             Sums taken from the cache
   =======================  ============  ============  ============================
   Dot product              x_j[k]        conj(q[k])    bi - br = -u, br + bi = v
   Column update            R_ij          q[k]          bi - br = -v, br + bi = u
   Back-substitution        R_ik          w_k           computed once per k
   =======================  ============  ============  ============================

Written out, the dot product element is t1 = RN(qr * RN(xr + xi)), t2 = RN(xr * -u),
t3 = RN(xi * v). The update element uses e = RN(Rr + Ri), computed once per column,
and t1 = RN(qr * e), t2 = RN(Rr * -v), t3 = RN(Ri * u), after which
x_j[k] = (RN(xr - re), RN(xi - im)). The squared norm element is
p = RN(RN(xr * xr) + RN(xi * xi)), and a real scale by y is (RN(xr * y), RN(xi * y)).

2.3 Reduction order
-------------------

A dot product is reduced in a fixed order, on the real and imaginary parts alike. For
row group t the eight lane products l0 to l7 are summed as
((l0 + l1) + (l2 + l3)) + ((l4 + l5) + (l6 + l7)). Four partial sums P0 to P3 start at
+0, and group t is added as P[t mod 4] = RN(P[t mod 4] + g_t). The result is
RN(RN(P0 + P1) + RN(P2 + P3)). Exactly G groups are reduced. A read of an element in a
row k >= m returns +0 in both parts, so the rows that pad the last group enter every
operation as +0 whatever the memory holds there.

2.4 Modified Gram-Schmidt
-------------------------

Pivots i = 0 to n - 1 are taken in order. For pivot i:

1. The squared norm s is the reduction of p over column i (real part).
2. The pivot is deficient when s <= 2^-T x S_i^2, compared exactly rather than in
   binary32, or when m of the pivots before it have been accepted. S_i is the largest
   captured scale of the antenna columns 0 to i, and the captured scale of a column is
   the largest abs(I) or abs(Q) of its rows below m (0 to 32768). T is the threshold
   of the matrix's descriptor (0 to 63). A zero column has s = 0 and is always
   deficient, so the reciprocal square root never sees zero.
3. A pivot that is not deficient gets y = rsqrt(s), correctly rounded, and
   R_ii = RN(s * y) with a +0 imaginary part. A deficient pivot gets y = +0,
   R_ii = +0 and q = +0 in every component, and its bit in the deficient mask is set.
4. The pivot column is normalized, q[k] = (RN(xr * y), RN(xi * y)), and u and v are
   formed for each element.
5. For every later column j from i + 1 to N - 1, R_ij is the reduction of the dot
   product elements, and x_j is updated with R_ij. The last pivot updates nothing,
   because only the reference columns follow it and their residual is never read.

The order over j inside a pivot does not change any bit. Q^H B is the block
R[0..n-1][n..N-1] of the R store. The reference columns themselves end as the
residual B - QQ^H B and are not used.

The deficiency test uses the largest scale of the columns 0 to i rather than the
column's own scale. A column built as the difference of two large columns can end as
an exactly dependent small column whose rounding residual is set by the large
columns, and its own scale would not flag it. No single T would separate it from a
full-rank column of full scale.

The rank count is needed because m accepted pivots span every row, so each later
column is dependent in exact arithmetic and only its rounding residue is left. With
m < 32 the leading block is square and often ill-conditioned, and that residue can
lie far above any usable threshold. A nearly parallel pair of columns before such a
pivot left it 2^-16.1 x S_i^2 in one test case. Accepted pivots are counted, not
pivot numbers, because a deficient pivot within the first m leaves room for a later
independent one. With m = 2 and a zero column 0, pivots 1 and 2 are accepted and
pivot 3 is the first one flagged by the count.

2.5 Back-substitution
---------------------

Each reference column c is solved on its own, starting from d_i = R[i][n + c]. For k
from n - 1 down to 0, w_k = (RN(d_k.re * y_k), RN(d_k.im * y_k)). A w_k with a part
that is not finite is replaced by (+0, +0) and bit k of the overflow mask is set. Then
d_i = d_i - R_ik x w_k for i from k - 1 down to 0, with the product of section 2.2
(e = RN(Rr + Ri), t1 = RN(wr * e), t2 = RN(Rr * RN(wi - wr)),
t3 = RN(Ri * RN(wr + wi))). The weight W[k][c] is w_k. The overflow mask is the OR
over all reference columns.

2.6 Solve status
----------------

A solve reports its deficient mask, its overflow mask and an invalid flag. The
deficient mask has a bit for every pivot flagged by the threshold or by the rank
count, so at most m of its n low bits are clear. The invalid flag is set when the
solve read a word with an uncorrectable ECC error from its column buffer or from the
R store. An invalid solve still sends its weights, with the flag set in
the weight frame trailer. No infinity or NaN can reach the weights, because of the
overflow rule.

2.7 Reference models and accuracy
---------------------------------

The bit-exact model in model/ implements this section with a soft binary32 of its
own. The float32 reference is built from the same source on native binary32, with
subnormals kept, no contraction into fused multiply-add, no fast-math options and a
correctly rounded reciprocal square root. The accuracy measure is the normalized
Frobenius error ||W - W_dp||_F / ||W_dp||_F against a double-precision least-squares
solve of A W = B with the captured A and B. On every full-rank case the bit-exact
model's error must be no more than twice the float32 reference's.

2.8 Default threshold
---------------------

The reset value of T is 32. It is set by the rounding floor of an exactly dependent
column, the largest s / S_i^2 that such a column leaves after its projections are
removed. The floor and the smallest ratio of full-rank matrices were measured with
the bit-exact model over 56,931 dependent trials and 420 conditioned matrices, as
given below (log2 of s / S_i^2).

.. table:: Rounding floor of dependent columns

   ==============  ==========================
   Rows m          Largest log2(s / S_i^2)
   ==============  ==========================
   1 to 8          -32.07
   9 to 16         -30.97
   17 to 31        -29.04
   32 to 64        -38.83
   65 to 128       -37.19
   129 to 192      -36.64
   193 to 256      -36.08
   ==============  ==========================

In exact arithmetic s_i >= sigma_min^2 and S_i <= sigma_max, so every full-rank
matrix with a condition number below 2^(T/2) (65,536 at T = 32) is accepted. For
m >= 32, T = 32 flags every dependent column with 4.1 bits of margin. The
conditioned matrices of the run were built from a set singular value spread and
rounded to int16, which caps their condition number near 2 x 10^4 at m = 256, and
none came below 2^-24.1 there. A full-rank int16 matrix can go further. A column
that is an integer multiple of another, with one entry changed by a few units,
reaches 10^6 and more at every size from 8 x 8 to 256 x 32. Its pivot keeps s of
about the square of that change, so s / S_i^2 stays near 2^-30 (2^-27.9 to 2^-29.7
in the test cases) and the matrix is accepted at T = 32.

Below m = 32 every dependent trial of the run lies beyond m, and the rows 1 to 31 of
the table are residues of pivots that the rank count of section 2.4 flags whatever
T is. Without the count, 12 of their 12,309 trials were above 2^-32.

3. Units and schedule
=====================

3.1 Unit latencies
------------------

The schedule assumes the latencies below. They are part of this specification and
are the same in the silicon and FPGA views. Latencies count enabled cycles, and
every register of a unit holds while its enable is low.

.. table:: Unit latencies

   ==============================  ==========  ===================================
   Unit                            Cycles      Note
   ==============================  ==========  ===================================
   binary32 adder (fp_add)         3           fully pipelined
   binary32 multiplier (fp_mul)    4           fully pipelined, 4 MULT18X18D
   Pivot unit (pivot_unit)         31          one pivot at a time
   Column memory read              4           address to data at the lane inputs
   Column memory write             2           lane output to the SRAM array
   R store read                    3           address to data
   ==============================  ==========  ===================================

3.2 Pivot unit
--------------

The pivot unit takes s, the scale S_i and T, and returns y, R_ii and the deficient
flag 31 cycles after its start. The outputs hold until the next result, and a start
while a pivot is in progress abandons it. The deficiency test is exact: S is
normalized to [2^16, 2^17), squared exactly by a serial squarer and compared with s
by exponent and then by a 34-bit mantissa. A NaN s is never deficient. A negative s
and a zero or subnormal s are always deficient, and +inf is never deficient. A
positive normal s with S = 0 is not deficient. The results for special inputs are
given below. +inf and NaN reach the unit only after an uncorrectable memory error.

.. table:: Pivot results for special s

   =========================  ==================  ==================
   s                          y                   R_ii
   =========================  ==================  ==================
   positive normal            RN(1/sqrt(s))       RN(s * y)
   +inf                       +0                  canonical NaN
   NaN                        canonical NaN       canonical NaN
   deficient                  +0                  +0
   =========================  ==================  ==================

The rank count of section 2.4 is kept in the engine, not in the unit. The engine
counts the pivots accepted since the start of the solve, and once the count reaches m
it stores every later result as deficient, with y = +0 and R_ii = +0, whatever the
unit returned. The count changes only when a result is stored, so it is settled
before the next result, and the rule adds no cycle.

The reciprocal square root is correctly rounded for every positive normal input. It
uses a 2,048 x 18-bit seed ROM (two block RAMs) and two 24 x 24 integer multipliers
of four MULT18X18D each, and takes 30 cycles. R_ii = RN(s * y) is formed afterwards
on the same multipliers. Write s = x * 2^(2k) with x in [1, 4), so
y = 2^-k / sqrt(x), and let X = x * 2^23 be an integer. The steps are as follows.

1. Seed. The ROM is addressed by the exponent parity and the top 10 fraction bits.
   Each entry is floor(2^18 / sqrt(x_top)), where x_top is the top of the entry's
   interval, so y0 < 1/sqrt(x) everywhere and the residual r = 1 - x * y0^2 lies in
   (0, 1.5 x 2^-10). The generator checks both bounds.
2. Residual. r x 2^59 = 2^59 - X * Y0^2 is below 2^50, so it is computed exactly
   from X * Y0^2 modulo 2^50, which needs only the low halves of the products.
3. Correction. y1 = y0 (1 + r/2 + 3r^2/8) with every product truncated. The series
   remainder is below 2^-29.9 and the three truncations add at most 2^-32.1, so
   0 <= y - y1 < 2^-29.6.
4. Midpoint test. With J = floor(y1 x 2^24) and K = 2J + 1, the midpoint
   M = K x 2^-25 lies within 2^-24 of y, so D = K^2 X - 2^73 satisfies abs(D) < 2^52
   and its sign is bit 53 of K^2 X modulo 2^54 (bit 52 when x is in [2, 4), where X
   carries a factor 2). D is never zero because K is odd, so no tie occurs. The
   result mantissa is J + 1 when D < 0 and J otherwise.

The exponent enters only through the result exponent field, so every positive
normal input is covered by checking every mantissa at both exponent parities.

3.3 Lane and operations
-----------------------

The engine issues one element per cycle to all eight lanes. An element is one row
group of one column, or for back-substitution one set of reference columns. A lane
has three binary32 multipliers and five binary32 adders. That is two adders fewer
than the plan's seven, because no operation needs more than five at once: the sum
e = Rr + Ri of an update is formed again on every element by the lane's first
adder, which gives the same bits as the single sum of section 2.2, and the sums u
and v of a normalization use the adders of the product. The operations are listed
below. N, Q, D and U read one column at address 32c + t for t = 0 to G - 1.

.. table:: Engine operations

   ========  ==================  ========================================  ==============
   Name      Operation           Lane work per element                     Result
   ========  ==================  ========================================  ==============
   N(i)      norm                xr * xr + xi * xi                         s_i, reduced
   Q(i)      normalize           q = x * y_i, u = qr + qi, v = qr - qi     q cache
   D(i, j)   dot product         conj(q_i) * x_j                           R_ij, reduced
   U(i, j)   update              x_j - R_ij * q_i                          column buffer
   W(k)      weight              w_k = d_k * y_k, wi - wr, wr + wi         weight frame
   E(i, k)   elimination         d_i - R_ik * w_k                          d store
   ========  ==================  ========================================  ==============

The first level of the reduction tree is formed in the lanes. While a norm or dot
element passes stage 10, the subtract adders of a lane are idle. Lane 2p (p = 0 to 3)
then adds its own product and the product of lane 2p + 1, in that operand order. The
pair sum leaves on the lane's column write data three cycles later, and the write
enable stays low for these elements. The dot-product tree adds the four pair sums
with three complex adders in the order of section 2.3. The later tree levels cannot
move into the lanes, because at s + 17 and s + 20 the subtract adders serve the
elements issued 3 and 6 cycles later, which can be updates.

The lane keeps, per row group, qr, u and v of two pivots (the q cache) and d of two
reference columns (sets a and b). On the FPGA the q cache (64 x 96 bits) and the d
store (64 x 64 bits) of a lane take five block RAMs, because as distributed RAM
they would cost about 1,700 LUTs per lane.

3.4 Schedule
------------

Operations are issued in a fixed order. For one matrix the order is:

* N(0), Q(0),
* for each pivot i < n - 1: D(i, i+1), D(i, i+2), U(i, i+1), N(i+1), then D(i, j)
  and U(i, j-1) for j = i + 3 to N - 1, then Q(i+1) and U(i, N-1),
* for the last pivot, D(n-1, j) for j = n to N - 1 with no update,
* W(n-1), then for each k from n - 1 down to 1 the eliminations E(i, k) for
  i = k - 1 down to 0, with W(k-1) placed inside that step.

Dot products run two columns ahead of their updates, and the norm of pivot i + 1
is issued right after column i + 1 has been updated. The reduction, the pivot unit
and the normalization of pivot i + 1 therefore overlap the remaining columns of
pivot i, and at full size the column read port is busy in every cycle of the
factorization except the first pivot's norm and pivot-unit time. An operation is
issued only when its inputs are ready, and once started it issues its elements on
consecutive cycles. The minimum distances between dependent operations are given
below. None of them stalls the schedule at G = 32.

.. table:: Dependences between operations

   ====================================================  ================
   Dependence                                            Cycles, minimum
   ====================================================  ================
   U writing column c, then any operation reading c      20
   Q(i), then D or U using q_i                           9
   W(k), then E(i, k) of the same set                    8
   E(i, k) writing d_i, then W or E reading d_i          15
   Last element of D(i, j), then U(i, j)                 33
   ====================================================  ================

The element timing relative to the issue cycle s is given below. It is the same in
both cell views.

.. table:: Element timing

   =====================================================  =========
   Event                                                  Cycle
   =====================================================  =========
   Column read address, R store read address              s
   Operation at the lane, d store read                    s + 3
   Column data at the lane, first adder                   s + 4
   q cache read                                           s + 6
   Multipliers start, y at the lane                       s + 7
   Second adders start                                    s + 11
   Pair sums start, q cache and weight term writes        s + 14
   Column write data and pair sums out, d store write     s + 17
   Column write in the SRAM                               s + 19
   Group sum at the accumulator                           s + 23
   Last partial sum (last element issued at s)            s + 26
   Reduction result (last element issued at s)            s + 33
   =====================================================  =========

The first update of a pivot follows its dot product by one column slot, so at
G = 32 the 33 cycles from the last dot element to the update are met with no cycle
to spare, and any further stage in the lane, the tree or the accumulator would
cost a cycle per column. A column is read again at least 20 cycles after its update
starts, so the engine never reads a word in the cycle its write reaches the SRAM.

The accumulator adds the first four groups of a reduction to +0, so back-to-back
reductions need no clearing cycle. One complex adder forms the final sum: P0 + P1
in the cycle the last group leaves the running adder, P2 + P3 one cycle later, and
their sum three cycles after that. The sequencer therefore never lets the last
elements of two reductions be 1, 3 or 4 cycles apart, which holds by itself for
G >= 5 and costs a few cycles for matrices of 32 rows or fewer.

3.5 Back-substitution
---------------------

Lane L solves reference column L (set a) and, for r > 8, column L + 8 (set b). A W
or E element covers one set, so it takes one cycle for r <= 8 and two for r > 8,
with lanes 4 to 7 idle in the set b cycle. The d values of every lane are taken
from the accumulator as the dot products R_i,n+c come out during the
factorization, so there is no load phase. The R store gives R_ik to all lanes at
once. W(k-1) is issued inside step k as soon as d_(k-1) has been eliminated, which
is after 14 eliminations of the step for r <= 8 and 7 for r > 8, or at the end of a
shorter step. Each lane holds the weight terms of two pivots, so the eliminations
of step k and the weight of step k - 1 can be in flight together.

3.6 Cycle budget
----------------

A full-size solve (m = 256, n = 32) must take no more than 60,000 core cycles from
the engine start to the last word of the weight frame, for r = 8 and for r = 12.
The cycles are saved inside one solve. Two solves never overlap, because the R store
holds one matrix. The element slots of the factorization are
32 x (2n + 2 x sum over i of (N - 1 - i) - r) at G = 32. The measured parts of a
full-size solve are given below, from the engine start to the last trailer word
taken with weight_ready held high.

.. table:: Full-size cycle budget

   ====================================================  ==========  ==========
   Part                                                  r = 8       r = 12
   ====================================================  ==========  ==========
   Element slots of the factorization                    49,920      57,984
   First pivot (norm reduction and pivot unit)           65          65
   Last dot product to the first weight                  34          34
   Back-substitution                                     759         1,159
   Last weight to last trailer word                      29          32
   Total                                                 50,807      59,274
   Limit                                                 60,000      60,000
   ====================================================  ==========  ==========

Back-substitution issues 528 element cycles for r = 8 and 1,056 for r = 12, and the
rest of its time is the dependence from one weight to the next at small k. The
solve cycle count of the weight frame (T1 and LAST_CYCLES) stops at the last weight
word written into the weight buffer, seven cycles before the last trailer word, so
it reads 50,800 and 59,267. A recorded solve takes the same counts with host DMA
running, also when the next matrix's copy waits for a DMA request on its slot over
the last R rows (section 11.3).

4. Column memory
================

4.1 Layout
----------

Each of the eight banks holds two buffers of 1,536 words of 72 bits. Element (row k,
column c) is stored in bank (k + c) mod 8 at address 32c + floor(k/8). For column c
every lane reads the same address from a different bank, so the crossbar is a
rotation by c mod 8, and eight consecutive columns of one row also fall in eight
different banks. A matrix of 44 columns takes 1,408 words of a buffer, so the last
128 words are never used. A word holds a complex value in bits [63:0] and its check
bits in bits [71:64]. Every write port has an encoder and every read port a
decoder, so the block RAM holds no unprotected data.

In the FPGA view each buffer is eight 2,048 x 9 blocks, one per 9 bits of the word,
so every bit enters and leaves exactly one block RAM and no depth multiplexer is
needed. The R store (1,408 x 72) is built the same way.

Each request carries the number of its buffer through the pipeline, so a change of
buffer never redirects a request in flight. The engine reads and writes the buffer
named by its descriptor, the capture writer writes the buffer it captures into, and
the trace port reads a full buffer.

.. table:: Column memory timing

   =======================  ========  =============================================
   Access                   Latency   Definition
   =======================  ========  =============================================
   Engine read              4         read_enable in cycle 0, data and uncorrectable
                                      flags valid in cycle 4
   Engine write             2         data at the port in cycle 0 is read by a read
                                      issued in cycle 1 or later
   Capture write            2         as the engine write
   Trace read               3         trace_read_enable in cycle 0, data in cycle 3
   =======================  ========  =============================================

Inside the engine read the request is registered at the banks (cycle 1), the block
RAM is read (cycle 2), the word is registered before the decoder (cycle 3), and the
decoded word is rotated to the lanes and registered (cycle 4). A read issued in the
cycle of a write to the same word gives undefined data. The engine never does this.

Rows at or beyond m in the last row group hold whatever the buffer held before,
because the capture writer writes antenna columns only for rows below m. The engine
forces those elements to +0, and the column memory drops their corrected and
uncorrectable flags, so they never count and never mark a solve invalid. The
reference columns are written for all 8G rows, with +0 in rows at or beyond m.

4.2 SECDED code
---------------

The code is a Hsiao (72,64) code with odd-weight columns. Check bit i is the parity
of the data bits whose column has bit i set. The columns are assigned as follows.

.. table:: Parity check matrix columns

   ==============  ============================================================
   Data bits       Column (bit i of the column is check bit i)
   ==============  ============================================================
   0 to 55         the 56 eight-bit values of weight 3 in ascending order
                   (0x07, 0x0B, 0x0D, 0x0E, 0x13, ..., 0xD0, 0xE0)
   56 to 63        0x1F rotated left by 0 to 7 (0x1F, 0x3E, 0x7C, 0xF8, 0xF1,
                   0xE3, 0xC7, 0x8F)
   64 to 71        check bits 0 to 7, columns of weight 1
   ==============  ============================================================

Each check bit covers 26 data bits. The rows of the matrix over data bits 63 to 0
are given below.

.. table:: Check bit equations

   ===========  ====================
   Check bit    Data bits covered
   ===========  ====================
   0            0xF104225844B12CB7
   1            0xE30844A88952555B
   2            0xC710893112649A6D
   3            0x8F2111C22388E38E
   4            0x1F421E043C0F03F0
   5            0x3E83E007C00FFC00
   6            0x7CFC0007FFF00000
   7            0xF8FFFFF800000000
   ===========  ====================

The syndrome is the received check bits XOR the check bits of the received data. The
decoder acts on it as follows.

.. table:: Syndrome decoding

   ==============================  ==========================  ==========  ==============
   Syndrome                        Data out                    corrected   uncorrectable
   ==============================  ==========================  ==========  ==============
   zero                            as read                     0           0
   equal to the column of bit d    bit d inverted              1           0
   weight 1                        as read (check bit error)   1           0
   any other value                 as read                     0           1
   ==============================  ==========================  ==========  ==============

The encoder shares XOR terms between check bits. Its sums are written by
gen_secded72.py from the column table above, and the decoder forms its syndrome with
the same encoder.

Every read port counts the words it read with a corrected and with an uncorrectable
error, and reports them to the register block one cycle after the read data. The R
store (1,408 x 72, R_ij at address 32j + i) uses the same code. An uncorrectable
read from the R store, or from the column buffer in a row below m, sets the invalid
flag of the solve when the engine made it. The trace reads count their words but
never set the flag (section 11.3). A column trace read counts only the banks marked
in its trace_read_banks, because the trace copier takes one element of each read.

5. Sample link
==============

5.1 Line format
---------------

The sample link has 16 data lanes and a frame lane, each 8b/10b coded at 500 Mb/s
with its own running disparity, bit a first. The forwarded clock runs at 250 MHz and
is used on both edges. A symbol time of 20 ns carries one symbol per lane, so four
samples. Sample j of a symbol time occupies lanes 4j to 4j + 3 with I[7:0], I[15:8],
Q[7:0] and Q[15:8]. A frame is the m x n antenna samples in row-major order (row k,
then column c) in ceil(m x n / 4) symbol times, the last padded with zero samples.
The frame lane sends K28.1 in the first symbol time of a frame and K28.5 in every
other symbol time. The data lanes send K28.5 between frames. At full rate the frames
are back to back and a full-size frame (256 x 32) takes 2,048 symbol times, 40.96 us.

Each lane passes a DELAYF (128 steps) and an IDDRX2F, which gives four bits per lane
per 125 MHz rx cycle, so five rx cycles carry two symbol times on every lane. A
lane's bit offset (0 to 19) is the position of its first symbol boundary in those
twenty bits. A symbol is a code error when it is legal at neither running disparity
and a disparity error when it is legal only at the other one. Both are violations.

5.2 Symbol times and bridge words
---------------------------------

Once the receiver is locked, each symbol time is classed as below. Any other
combination, or a violation on any lane, is an error.

.. table:: Symbol time classes

   =========  ===========  ==============  ======================================
   Class      Frame lane   Data lanes      Action
   =========  ===========  ==============  ======================================
   start      K28.1        data            end the held word (eof), open a frame
   data       K28.5        data            add four samples
   idle       K28.5        all K28.5       end the held word (eof), close frame
   error      other        other           abort the open frame
   =========  ===========  ==============  ======================================

The receiver packs eight samples into each 288-bit word of the bridge FIFO (512
words). A word is written only when the next symbol time is known, because its eof
flag depends on it, and it passes one output register of the packer on its way into
the FIFO, so the two hold 513 words. A start of frame always begins a new word, so a frame of an odd
number of symbol times ends in a word of four samples. Data symbols outside a frame
are dropped.

.. table:: Bridge FIFO word

   ==========  ==========  ======================================================
   Bits        Field       Meaning
   ==========  ==========  ======================================================
   255:0       samples     sample i in bits [32i+31:32i]; undefined past count
   259:256     count       number of valid samples minus one
   260         sof         first word of a frame
   261         eof         last word of a frame
   262         abort       the open frame is torn; sof and eof are 0 and the
                           count and samples are undefined
   287:263     zero
   ==========  ==========  ======================================================

5.3 Abort rules
---------------

The frame in progress is torn, and an abort word is written, on any of the events
below. The capture writer treats the abort word as a tear.

* A violation on any lane, or a symbol time of no valid class.
* A word that cannot be written because the bridge FIFO is full. The abort is
  written as soon as there is room, always ahead of the next data word, and frames
  that start while it waits are lost whole and are counted in LOST_FRAMES. Frames
  of fewer than 8 columns never reach this case (section 6).
* A hold of the rx domain by the supervisor (clock loss, link loss, retrain request
  or receiver disabled). The hold flushes the FIFO, so its read side presents an
  abort word of its own when the reader has a frame open.

An abort that finds no open frame on the read side is dropped, so the reader never
sees an abort outside a frame.

5.4 Training
------------

Training starts when the rx domain leaves reset and runs on live traffic. All 17
lanes train at once. Every test is 16 settling symbol times followed by a window of
64. A data lane's symbol time is clean without a violation, and a frame lane's only
when it is K28.1 or K28.5 without one.

1. Coarse pass. At taps 0, 16, ..., 112 each lane still searching tries the offsets
   5 to 14 in turn. A lane keeps an offset only when exactly one of the ten is clean.
   With more than one clean offset, as on a muted front end that sends D0.0, the
   lane keeps searching, because a one-bit shift of D0.0 decodes as a valid, balanced
   D28.1 or D18.5. A lane without an offset after the last grid tap restarts training.
2. Fine pass. Every second tap from 0 to 126 is tested at the lane's offset and, in a
   second sweep, at the next offset, where the eye lies once the delay has moved by
   a bit time. The lane takes the longer clean run of the two and the tap at its
   centre. A lane whose longest run is under 8 taps restarts training.
3. The delays are reloaded to tap 0 and stepped to the chosen taps.
4. The frame lane's offset is folded into 5 to 14 and every data lane's offset is
   moved by ten bits, where needed, to lie within five bits of it.
5. One more test must be clean on every lane, or training restarts. The receiver is
   then locked.

The time to lock is about 342 us after the clock's return in the receiver testbench
(LOCK_TIME 17,090 core cycles with lane skews up to one bit), including the 10.24 us
of activity before the clock is declared present. Each further coarse grid tap adds
ten tests of 1.6 us, so a search that reaches the last grid tap adds about 120 us.
A failed attempt starts the whole sequence again. A test ends one rx cycle after its
last window symbol, because the lanes' clean flags are registered beside the lanes.

5.5 Supervisor
--------------

The supervisor runs in the core domain. A 4-bit Gray counter on the divided
forwarded clock is never reset, and the core side synchronizes it and compares it
with its value one cycle earlier. The rules are given below.

.. table:: Supervisor conditions

   ================  =============================================================
   Condition         Rule
   ================  =============================================================
   clock lost        4 core cycles in a row without a change of the counter
   clock present     512 core cycles in a row without a loss
   link fault        after lock, two frame-lane symbols in a row that decode clean
                     but are not K28.1 or K28.5, or violations in 4 of any 64
                     consecutive symbol times
   ================  =============================================================

A single clean non-K28 symbol on the frame lane counts as a violation but not as lost
alignment, because one bit error can turn K28.5 into D28.5. A clock stop of 48 ns
misses 24 bits and moves every symbol boundary by four bits, which is not seen as a
clock loss but breaks the frame-lane alignment, so it is handled as a link fault.

On a clock loss, a link fault, a retrain request or a cleared enable the supervisor
holds the rx domain and both sides of the bridge FIFO in reset for at least 16 core
cycles, counts the event and waits for the clock to be present. It then releases the
hold and training runs again without host action. The solve in progress is not
affected. In the receiver testbench the loss was flagged 170 ns after the last edge
of the forwarded clock, against the 10 us limit.

5.6 Frame accounting
--------------------

The receiver counts every start of frame that it sees while locked in FRAMES_SEEN. A
frame whose start-of-frame word never reaches the capture writer is counted in
LOST_FRAMES. This happens when a hold flushes the word from the word packer, the
bridge FIFO or the receiver's output register before the capture writer takes it,
when the FIFO has fewer than 228 words free at its start (section 6), when its first
word cannot be written because the FIFO is full or an abort is waiting, or when a
violation tears it before its first word is written. The last three are counted in
the rx domain. At a hold, LOST_FRAMES is set to FRAMES_SEEN minus the start-of-frame
words delivered, both frozen from the first cycle of the hold. Whenever the bridge
is empty, and so after every hold, FRAMES_SEEN equals the start-of-frame words
delivered plus LOST_FRAMES. With the link as the only source, SOLVED + DROPPED +
TORN, plus any frame in capture or in the engine, then equals FRAMES_SEEN -
LOST_FRAMES. A start counted about 70 ns or less before a hold is reset before it
crosses to the core domain and appears in neither count. The top-level testbench
checks the rule after holds with a start word in the bridge FIFO and in the packer.

A violation in the start-of-frame symbol time hides the start, and the frame is
neither counted in FRAMES_SEEN nor captured. Counting that symbol time as 1, the
first word of a frame is written in symbol time 3, or in symbol time 2 when the frame
has only one symbol time. A violation from symbol time 2 up to the one in which the
first word is written loses the frame. A later one tears it, up to and including the
symbol time after the frame's last, because the last word waits for that symbol time
to learn its eof flag.

6. Capture
==========

The capture writer reads the bridge FIFO word of the selected source, converts each
int16 part exactly to binary32 and writes the elements in row-major order. The
samples of one word that belong to one row are written in one cycle, because
consecutive columns of a row fall in distinct banks. A word that spans two rows
takes two cycles, so for n >= 8 the writer keeps up with the link, which delivers
one word every two core cycles. For n < 8 a word can take up to eight cycles
(n = 1), so the writer falls behind a link that sends such frames back to back, and
the FIFO gains about 24 words in each frame time at 256 x 1. The receiver therefore
opens a frame only when the bridge FIFO has at least 228 words free: the 224 words
of the longest frame with n < 8 (256 x 7), the word that its start closes, the
packer's output register, and two words written while the room flag is formed, which
lags the pointers by three rx cycles. Such a frame then fits whole, and a start that
finds less room is lost whole and counted in LOST_FRAMES (section 5.6). Every start
of frame seen on either input is numbered, captured, dropped or torn, from 0 after
reset. An idle writer takes a start word in the cycle in which it decides its
outcome, so a capture never starts from a word that a hold flushes. The outcome of
each event is given below.

.. table:: Capture writer decisions

   ==========================================  ===========================================
   Event                                       Outcome
   ==========================================  ===========================================
   start of frame, idle, CONTROL[0] set and    capture starts; m, n, r, T, source and the
   a buffer FREE                               trace flag are latched; scales cleared
   start of frame, idle, no buffer FREE or     frame dropped and counted, its words read
   CONTROL[0] clear                            and discarded
   start of frame on the input that is not     frame dropped and counted
   the source
   abort word during a capture                 frame torn, buffer freed, tear counted
   start of frame before m x n samples         frame torn, and the new frame handled as a
                                               start of frame in the next cycle
   end of frame before m x n samples           frame torn
   replay frame whose m x n-th sample is not   frame torn, its remaining words read and
   the last of an end-of-frame word            discarded
   link frame: samples past m x n, abort       ignored
   after m x n
   ==========================================  ===========================================

The input that is not the source is read and dropped at all times. The source
(CONTROL[1]) is taken over only while the writer is idle, so a frame in progress on
the old source is finished or torn first. The writer takes over CONTROL[1] at the end
of each idle cycle in which it starts no capture, so a start of frame in its first
idle cycle after a capture, or in the first cycle in which CONTROL[1] holds its new
value, is decided under the previous source. The trace flag of a matrix is CONTROL[2] at
the start of capture, set only for link matrices, because a replayed matrix already
has its copy in the HyperRAM. The record flag is CONTROL[2] at the start of capture
for either source, and a replayed matrix takes its slot tag from its start-of-frame
word, so the record of its solve finds the replayed slot (section 11.2).

After the m x n antenna samples the writer stops reading its input and appends the r
reference columns from the active reference copy, one row group of one column per
cycle, written one cycle later. The append takes r x G cycles (at most 384), in which
the bridge FIFO takes up to 192 words of the next frame. The reference set of the
descriptor is taken in the first append cycle. The buffer is marked FULL r x G + 4
cycles after the last antenna sample, when the last write has reached the SRAM. The
captured scale of column c is the largest abs(I) or abs(Q) over the rows below m, 0
to 32,768, and 0 for columns c >= n.

Each buffer carries a descriptor written by the capture writer and read by the
engine, so the solve of one matrix never sees the next matrix's values.

.. table:: Buffer descriptor

   ==================  ======  =================================================
   Field               Bits    Source
   ==================  ======  =================================================
   m                   9       SIZE register at the start of capture
   n                   6       SIZE register at the start of capture
   r                   4       SIZE register at the start of capture
   T                   6       THRESHOLD register at the start of capture
   scale[0..31]        17      largest abs(I) or abs(Q) of each antenna column
   sequence            16      start of frame number, wrapping
   source              1       0 link, 1 replay
   reference set       8       commit count of the reference copy used
   trace               1       CONTROL[2] at the start of capture, link only
                               (the matrix is copied)
   record              1       CONTROL[2] at the start of capture, either source
                               (the solve is recorded)
   slot tag            8       bits [270:263] of a replay start-of-frame word,
                               0 on the link
   ==================  ======  =================================================

7. Reference store
==================

The reference store holds two copies of 256 rows x 12 columns of 32-bit samples in
twelve 512 x 32 block RAMs. Row k = 8t + L of reference j is kept in RAM L, except
that lane L keeps references 8 to 11 (L even) or 4 to 7 (L odd) in RAM 8 + floor(L/2),
which it shares with its neighbour. The eight rows of one row group therefore lie in
eight different RAMs and the capture writer reads a whole group in one cycle. The
address is {copy, j mod 8, t} in the RAM of an even lane and {copy, floor(j/8),
j mod 4, t} in every other RAM.

Host writes go to the inactive copy. A write of 1 to REF_COMMIT sets the swap
pending flag. The copies swap, and the commit count increments, in the first cycle in
which the capture writer is not appending, so a matrix never mixes two sets. From
the commit until the swap, reference writes and commits are rejected, nothing is
written, and the rejection is flagged. A commit accepted in cycle X swaps at the end
of cycle X + 1 at the earliest. After the swap the inactive copy holds the set
before the commit, so a host that changes part of a set must write the whole set
again. The contents are not cleared by reset.

8. Buffer hand-off
==================

Each column buffer has its own state, shown in STATUS. The capture writer captures
into a FREE buffer, buffer 0 when both are free. The engine takes the READY buffer
whose capture ended first, so matrices are solved in capture order. The trace copier
copies FULL buffers one at a time, also in capture order.

.. table:: Buffer states

   =====  =======  ===============================================================
   Code   State    Owner and meaning
   =====  =======  ===============================================================
   0      FREE     nobody, may be captured into
   1      CAPTURE  capture writer, antenna samples and reference append
   2      FULL     captured, waiting for the trace copier or for one cycle
   3      COPY     trace copier
   4      READY    waiting for the engine
   5      SOLVE    engine, until it releases the buffer
   =====  =======  ===============================================================

.. table:: Buffer transitions

   =======  =======  ==============================================================
   From     To       Condition
   =======  =======  ==============================================================
   FREE     CAPTURE  start of frame accepted, this buffer chosen
   CAPTURE  FREE     frame torn
   CAPTURE  FULL     append finished and written; descriptor and trace flag stored
   FULL     READY    trace flag clear, in the next cycle
   FULL     COPY     trace flag set, copier idle and this is the oldest FULL buffer
   COPY     READY    copy done
   READY    SOLVE    oldest READY buffer, no buffer in SOLVE, engine not busy, every
                     R row of the previous recorded solve read (section 11.3)
   SOLVE    FREE     engine release
   =======  =======  ==============================================================

The engine start comes in the cycle after READY becomes SOLVE, with the buffer
number and the descriptor, which hold until the next start. The engine releases its
buffer 25 cycles after the read_enable cycle of its last column read (engine_release
high in cycle 25), once the last read data has returned and the last write has
reached the SRAM, and it may read the descriptor after the release. A buffer
released in cycle X is FREE from cycle X + 1 and can take a start of frame in that
cycle. The engine stays busy until the last trailer word of its weight frame has
been taken, so a weight stream held not ready holds the next solve.

The protocol was model-checked in formal/, and each rule below is shown there by a
planted fault or a finding.

* A frame that is open when the link clock is lost is ended by an abort word.
* A frame whose end of frame comes early is torn at that word.
* The descriptor takes the reference set in the first reference read cycle, because
  the copies may swap at the edge at which the antenna samples end and in the drain
  after the append.
* A buffer becomes FULL only after its last write has reached the SRAM. It becomes
  FULL 3 cycles after the last reference read, one more than needed.
* The engine and the trace copier each take the oldest buffer of their state. One
  register serves both, because at most two buffers wait.
* Waiting descriptors pass through a queue whose tail is the capture writer's
  registers, which hold while both buffers wait.
* An abort that follows the last antenna sample does not tear the matrix.
* Every start of frame that the receiver counted is counted once more downstream, as
  solved, dropped, torn or lost in the bridge (section 5.6).
* Every capture write is steered by the buffer number of the cycle in which it was
  issued.

The capture writer passes the buffer number of the issue cycle to the column memory
with each write, and the column memory registers it with the write. A write of a
frame torn in cycle t therefore lands in the torn frame's own buffer even when the
next start of frame, accepted in t + 1, takes the other buffer.

The trace copier takes a COPY buffer in the cycle after copy_start. It keeps m, n,
r, the sequence number and the source of each buffer from the end of its capture,
because the capture writer's own registers may already hold the next frame by then.
It reads the antenna elements through the trace read port in link order, one
element per read: element (k, c) from bank (k + c) mod 8 at address 32c + k / 8.
Each element is converted back to the two int16 parts exactly, and pairs of samples
leave on the trace port (interface datasheet, section 1). Reads are issued only
while the sample queue (8 samples) has room for every read in flight, because read
data cannot wait. With trace_ready and trace_copy_allow high, copy_done comes m x n + 8 cycles after
copy_start (8,200 at full size, measured on the copier alone), and the buffer is
READY in the next cycle. A copy therefore never holds the engine for longer than one copy,
and only when the engine has nothing else to solve.

9. Weight frame
===============

One frame per solve leaves on the weight port and the weight link. Weights are sent
as they are solved, so what is known only at the end travels in a trailer.

.. table:: Weight frame words

   =========  ===============================================================
   Word       Contents
   =========  ===============================================================
   H0         [15:0] sequence, [16] source, [27:24] r, [37:32] n, [48:40] m
   H1         [31:0] deficient mask, [47:32] drop count, [63:48] tear count
   weights    W[k][c] for k = n-1 down to 0, c = 0 to r-1 within each k
   T0         [31:0] overflow mask, [32] invalid
   T1         [31:0] solve cycles, [47:32] ECC corrected, [63:48] ECC uncorrectable
   =========  ===============================================================

Unlisted bits are zero. The counts are saturating 16-bit snapshots, the drop and
tear counts taken at the start of the frame and the ECC counts at its end.

The weight FIFO (512 x 72) takes the subsystem's weight stream on the core clock. A
frame is sent only when its last word is in the FIFO, because a gap inside a frame
has no line code, and the largest frame (388 words) fits. One 64-bit word takes two
symbol times on the 4 data lanes, bits [63:32] first, and lane j carries byte j of
each 32-bit half. The frame lane sends K28.1 in the first symbol time of a frame and
K28.5 otherwise, and the data lanes send K28.5 between frames. The forwarded clock
is an ODDRX2F sending 1010, so its edges line up with the bit edges.

10. Resets
==========

Each clock domain has an asynchronously asserted, synchronously released reset, and
no port accepts a transfer while the logic behind it is in reset. A reset that also
clears flops of another domain, as the usb reset does at the bus master, is asserted
and released there on that domain's clock (clock and reset plan, section 4). The board reset
resets every domain. The main PLL's lock resets every domain but usb, whose reset
comes from the USB PLL's lock instead. The bridge FIFOs and the bus master are reset
by the core reset and by the usb reset. The host can reset one domain alone by
writing DOMAIN_RESET (interface section 2.2). The request asserts the chosen resets
at the 1,025th core edge after the write (20.50 us), so that the status word of the
writing request leaves the USB bridge before a core or usb reset clears the bridge
FIFOs, and it then holds them for 32 core cycles. The rx request is a retrain, the
supervisor's hold of section 5.5. The request logic runs on the core clock but is
reset only by the board reset and the main PLL lock, so it outlives the core reset
that it drives.

A core or usb reset clears every word in the bridge FIFOs and the bus master. When
either is chosen, the bridge therefore reads no word from the USB chip from the
DOMAIN_RESET write until the requests end at the 1,057th core edge (21.14 us). The
core reset itself ends three core cycles later, through its synchronizer, and a word
read in that time waits in the bridge's receive buffer, which only a usb reset
clears. The hold is set one core cycle before the status word of that write enters
the response FIFO, so the status still leaves the bridge, and a request that the
host sends after it waits whole in the chip's FIFO and is read in the first cycles
after the reset. The rules that this sets for the host are given in the interface
datasheet, section 5.

What a reset of each domain alone does is given below.

.. table:: Reset of one domain

   =================  ================================================================
   Reset              Effect
   =================  ================================================================
   core               Every control flop of the subsystem and the link's core side:
                      both buffers FREE, a capture in progress abandoned without being
                      counted, link as the source, frame number 0, reference copy 0
                      active with no swap pending, every register at its reset value
                      and every count cleared. Block RAM contents are kept. The
                      supervisor starts in hold. link_ready, replay_ready, bus_ready
                      and the weight FIFO's write side are held off until the reset
                      ends, and sample words are read from the second cycle after it.
                      On the weight link the weight FIFO and the framer are cleared,
                      a frame under way ends early, and the line keeps sending
                      K28.5 idles. The HyperRAM side is reset as well: the slot
                      manager, the trace writer, the replay reader, the DMA engine,
                      the arbiter, the HyperRAM port and the controller, which ends
                      a transaction as an hram reset does but leaves RESET# high
                      (section 11.7). The replay list keeps its slots, every entry
                      invalid.
   rx (hold)          The rx logic, the delays and both sides of the bridge FIFO. An
                      abort word is presented if the capture writer has a frame open.
                      The link registers keep their totals. The rx clock divider is
                      never reset, so the clock presence counter keeps running.
   tx                 The tx logic and both sides of the weight FIFO. weight_ready is
                      low, queued frames are lost and the rest of a frame under way is
                      discarded up to the next start of frame. The transmitter's frame
                      and underrun counts restart from zero. The weight link's clock
                      and lanes are held low during the reset, and the clock starts
                      again with a K28.5 on every lane.
   usb                The USB pin sequencer and both bridge FIFOs, which also resets
                      the bus master. A request cut by the reset is lost whole, and
                      the next header is decoded from the first word after it. A
                      reset through DOMAIN_RESET cuts no request, as stated above.
   hram               The HyperRAM controller and the hram sides of its FIFOs. A
                      burst under way ends with CS# high and DQ and RWDS released
                      (section 11.7).
   =================  ================================================================

11. HyperRAM trace and replay
=============================

11.1 Slots and regions
----------------------

The 8,192 KiB HyperRAM is divided into slots of 43 KiB, a 32 KiB matrix and an
11 KiB trace record, which holds the 10,400-byte record at r = 12 (section 11.2).
Slots 0 to 189 take 8,170 KiB. A slot number above 189 is rejected, because slot
190 would run past the end of the device and wrap onto slot 0.

The HyperRAM is addressed in 32-bit words, and word w is the device's half-word
address 2w. Slot s takes words 11,008 s to 11,008 s + 11,007. Slot words 0 to 8,191
hold the matrix, one sample word per element in link order, and words 8,192 to
11,007 hold the record (section 11.2).

The host sets two regions of slots through the registers of the interface datasheet
(section 2.3). The trace ring takes a copy of every traced link matrix, and the
replay region holds the matrices that the host loads for replay. The two regions
never share a slot, so a copy never overwrites a matrix loaded for replay. Every
copy takes the slot at TRACE_NEXT, which then moves on by one and returns from
TRACE_LAST to TRACE_FIRST, so the ring overwrites its oldest record. A ring of k slots
therefore keeps the records of the last k traced link matrices, and the host must
read them within k solves. TRACE_RECORDS counts records in the order in which they
complete. The host changes the ring only while trace is disabled and every traced
solve has completed its record, because a ring slot is not held between the end of
its copy and the start of its solve, and the slot manager refuses a ring write only
while a slot is held or requested.

The ring must have at least three slots. Up to three link matrices can hold a ring
slot at once: the one being solved or sent, whose record is still open, the one
waiting in the other buffer, and the one being copied. With two slots the copy of
the third would land on the open record, and a copy that waited for it would stall
the trace port in front of the words that close that record. A ring of one or two
slots is therefore never used, and copies are skipped and counted as they are with
no ring.

11.2 Record
-----------

The record of a solve holds its R rows with Q^H B, its weights and the status of its
weight frame, laid out as in the interface datasheet (section 7). A solve is recorded
when CONTROL[2] was set at the start of its capture (section 6). The sizes at
n = 32 are derived below. Row i of R has N - i entries of 8 bytes.

.. table:: Record size

   ==========================  ================  ================
   Part                        r = 8 (N = 40)    r = 12 (N = 44)
   ==========================  ================  ================
   R rows, 32 x N - 496        784 entries       912 entries
   Weights, 32 x r             256 entries       384 entries
   Status block                32 bytes          32 bytes
   Total                       8,352 bytes       10,400 bytes
   Record words used           2,088 of 2,816    2,600 of 2,816
   ==========================  ================  ================

The record of a link matrix goes to the ring slot of its copy, and the record of a
replayed matrix to the slot named by its slot tag. The R rows are written as they
come during the solve and the weights as the weight frame passes. The status block
(H0, H1, T0 and T1 of the weight frame) is written only after every other word of
the record has been written, and the trace writer pulses record_done when the status
block's burst has completed, which TRACE_RECORDS counts. Every copy and every record
first writes zeros over the status block of its slot, ahead of its first matrix word
or R row. A copy or record with a failed burst (req_error) writes nothing more into
its slot, drops the rest of its words and releases its hold. Its record gets no
status block and is not counted, and the same holds for the record of a matrix
whose copy failed. A status block that is not zero therefore belongs to the matrix
and the record in that slot, also after an hram reset in the middle of a burst.

11.3 Trace
----------

Three units make a trace. The trace copier in the subsystem copies each traced link
matrix from its column buffer (section 8). The engine reads R out of the R store row
by row as the solve goes on. Both send their words on the trace port, and the trace
writer in the platform puts them and the tapped weight frame into the HyperRAM.

Row i of R is complete when the dot product D(i, N - 1) has been written, because
the diagonal and the earlier dot products of the pivot are written before it. The
engine counts complete rows and reads their entries through the R store's read port
in every cycle in which back-substitution does not read it, so the engine's reads
keep their timing. Read data comes 3 cycles after the read and cannot wait, so a
read is issued only when the R queue (4 words) has room for it and for every read in
flight. A trace read counts its ECC events in ECC_CORRECTED and ECC_FAILED like every
read port, and it never marks the solve invalid, because the engine reads every R
word that the weights depend on itself. The next solve overwrites R from its first
pivot, so buffer control starts it only when every R read of the previous recorded
solve has been issued (section 8). The wait delays the next solve, never the one in
progress, and it is reached only while the trace port is held not ready, because at
full size the 912 R words of r = 12 are spread over about 59,000 cycles. On the
prototype the trace writer also holds a recorded solve's weight frame until it has
taken every R entry, so the wait is reached only by a matrix that needs no copy or
whose copy ended before the port stopped. The subsystem testbench reaches it with
trace_ready held low in windows of 400 to 2,000 cycles, and every copy and R stream
still matches the model (make test-trace-hold).

The trace writer takes the words of the trace port and the words of each weight
frame that the subsystem marks with weight_traced. It writes through one requester
port, one burst at a time. When several are due, a status block goes first, then the
zeros over a record's or a copy's status block, then a record burst and then a
matrix burst. Every burst is taken from words already queued, so write data never
waits. The queues are given below.

.. table:: Trace writer queues

   =============  ==============  ======================  =====================
   Queue          Size            Contents                Burst
   =============  ==============  ======================  =====================
   matrix         256 x 64 bits   SAMPLES pairs           256 words, or the
                  (block RAM)                             rest at COPY_END
   record         32 x 64 bits    R entries, weights      R: every queued entry
                  (LUTs), then                            once 16 are queued, up
                  512 x 32 bits                           to 128 words, or the
                  (block RAM)                             rest at the last R
                                                          entry; weights: 256
                                                          words, or the rest at
                                                          the end of the frame
   =============  ==============  ======================  =====================

At COPY_START the writer takes the ring slot TRACE_NEXT and pulses ring_advance, or
counts the copy as skipped when no usable ring is set, and then throws its words
away. A taken copy requests its COPY hold and writes once the hold is granted. The
slot of every copy waits in a table of two until the SOLVE_START of its matrix,
because the next matrix can be copied while its predecessor waits for the engine.
A SOLVE_START with the copied flag takes the oldest table entry, and one without it
takes the slot tag of its replayed matrix. The writer then requests the RECORD hold
of that slot. The words of the port are taken under the rules below, which keep
every slot in use by at most one copy and one record and let every wait end.

.. table:: Trace writer acceptance rules

   ===========  =================================================================
   Word         Taken when
   ===========  =================================================================
   COPY_START   the previous copy has been written, the table has room, and no
                record whose weight frame has ended still waits for its status
                block
   SAMPLES      the matrix queue has room (always, for a skipped copy)
   SOLVE_START  no record is open and, when the matrix was copied, its copy has
                been written
   R_ENTRY      the record queue has room (always, for a record without a slot)
   weight sof   (weight_traced) the record's SOLVE_START and every R entry have
                been taken
   weight       the record queue has room
   ===========  =================================================================

The writer drives trace_copy_allow (interface datasheet, section 1) from the same
rules one cycle ahead. During a copy it is high while the matrix queue has two free
entries or the copy is skipped, because the word already in the port may take one.
Between copies it is high when a COPY_START would be taken and the last word of a
traced weight frame is not on the weight stream. A copy word that the copier offers
is therefore taken in its first cycle. A copy that waits for its COPY hold fills the
matrix queue and then stops in the copier, and the SOLVE_START and R_ENTRY words of
the solve in progress are taken as they come, so its weight frame is not held. In
the top-level testbench at full size, copies that waited about 1,530 cycles (r = 8)
and 1,840 cycles (r = 12) for a 1,024-word DMA_READ of their slot, from about 800
cycles before the last R entry of the solve in progress to its end, left that
solve at 50,807 and 59,274 cycles, as without the wait (make full-steps-top).

The weight rules hold the weight stream through weight_allow, which the top level
ANDs into the subsystem's weight_ready. A held weight word delays the last trailer
word and so the end of the solve, so the record queue is sized to take a whole
weight frame as fast as it comes. Its LUT part takes one entry a cycle and moves one
word a cycle into the block RAM, and a burst is sent once all its entries are in the
block RAM. From the last R entry of a record to the req_done of its status block the
record owns the HyperRAM: the trace writer sends no copy burst, and the arbiter
takes no DMA or replay burst (section 11.5). Only the burst in flight when the last
R entry is taken can delay the record's bursts.

At r = 12 the 384 weights of a full-size solve come in 1,031 cycles from the last R
entry, 0.37 entries a cycle, and faster towards the end (0.48 entries a cycle over
the last 300 cycles), because the steps of back-substitution shorten as k falls. A
256-word write burst takes up to about 415 cycles, 0.31 entries a cycle, so the
queue must hold much of the weights while the HyperRAM catches up. The port takes
a burst's words into its write FIFO at one a cycle, so the entries of a burst leave
the queue within about 264 cycles of its start, while the burst itself ends only
when the device has written them. The worst case has a 256-word read of another
requester accepted just before the last R entry, the longest burst at about 585
cycles (section 11.7), then the last R row (13 entries) and then the weights in
bursts of 128 entries. Its steps are given below, in cycles from the last R entry.
The weight arrivals and the time of the last R row were measured in the top-level
testbench with the 128-word segments used before, and the burst times follow from
the transaction timing of section 11.7. The weights queued at 585 and 738 cycles are
the measured counts at 570 and 723 cycles plus 15 cycles at 0.37 entries a cycle.

.. table:: Record queue at r = 12, worst case

   ============================================  ============  ==================
   Step                                          Cycles        Queued at the end
   ============================================  ============  ==================
   read burst of another requester in flight     0 to 585      13 R, 183 weights
   last R row                                    to 738        250 weights
   first weight burst, 128 entries, the last     738 to 1,153  256 weights at
   weight taken at 1,031                                       1,031
   second weight burst                           to 1,568      128 weights
   third weight burst                            to 1,983      none
   ============================================  ============  ==================

The queue holds at most 256 of its 288 entries, so no weight word of a full-size
solve is held and a recorded solve takes as many cycles as one that is not
recorded. With the 128-word segments used before, the longest burst was a write of
425 cycles and the queue held at most 242 entries. The worst case with a read burst
in flight has not been reached in a simulation. At r = 8 the 256 weights fit in the queue whole. The next solve's
SOLVE_START waits for the status block, about 850 cycles after the last trailer
word, which delays that solve's trace words and never the solve itself.

The queue was measured in a copy of the top-level testbench on the working tree
after 48e87d6, at full size with recording on and 1,024-word DMA_WRITEs to a slot
outside the ring running without a pause. Every recorded solve took as many cycles
as the solves that were not recorded, 59,274 at r = 12 (7 solves) and 50,807 at
r = 8 (5 solves) from the engine start to the last trailer word. The queue held at
most 199 entries at r = 12 and 144 at r = 8, and the records read back equal to the
model. Before the change the same step took 60,237 cycles at r = 12 with no DMA
burst during the weight frame and up to 66,193 cycles with them. The step is not
yet part of full-top.

A traced link matrix costs a copy of m x n words and a record of at most 2,600
words. The copier offers one sample per cycle, 200 MB/s, faster than the 130 MB/s of
256-word write bursts (section 11.7), so a full-size copy takes about 250 us instead
of the copier's 164 us. At one solve per 1.05 ms the trace needs 41 MB/s. The
copy holds only its own buffer, so the engine waits for it only when it has no other
matrix to solve.

11.4 Replay
-----------

The replay reader sends the matrices of the replay list to the capture writer in
place of the link. It starts a frame when REPLAY_CONTROL[0] is set, CONTROL[1]
selects replay and capture_free is high. It takes the slot of list entry
REPLAY_STATUS[5:0] two cycles after the index has settled, requests the REPLAY hold
of that slot and, once the hold is granted, reads REPLAY_SAMPLES + 1 words from the
slot's matrix area in bursts of up to 256 words. A burst is requested only when the
sample queue (512 words, one block RAM) has room for all of it. The hold is released
when the last burst has completed. The samples leave in replay words of eight, with
the count in bits [259:256], sof and the slot number in bits [270:263] on the first
word and eof on the last, in the bridge FIFO word format (section 5.2).

When the last word of a frame has been taken the reader pulses replay_sent and moves
to the next entry. After the last entry it returns to entry 0 and, unless
REPLAY_CONTROL[1] is set, pulses replay_end, which clears REPLAY_CONTROL[0] a cycle
later. The reader starts no frame in the cycle of replay_end, so a list that ends
with a buffer free is not started again at entry 0. A stop keeps the index, and a
later start continues from it. While the list is stopped and the reader idle, an
index at or above REPLAY_LENGTH returns to 0, because the start check covers only
entries 0 to REPLAY_LENGTH - 1 (the entry at a kept index of 6 may still name a slot
of an earlier replay region once REPLAY_LENGTH is 2). A read burst that fails
(req_error) tears the frame: the reader empties its queue, sends an abort word if
the frame's first word has already gone, counts no frame sent and moves to the next
entry. The capture writer then counts the frame as torn, and the reader counts it in
REPLAY_STATUS[15:8]. The error flag of a read comes with its req_done, a few cycles
after its last word, so the word that completes the frame is held until the req_done
of the frame's last read and is replaced by the abort word when that read failed. A
frame is therefore never closed before its last read is known to be good. A frame
whose read fails before its first word has left never reaches the capture writer and
is counted nowhere.

Every replay frame that reaches the capture writer is counted once, in
REPLAY_STATUS[31:16] when it was sent whole or in REPLAY_STATUS[15:8] when the reader
tore it, so with replay as a source the frame accounting of section 5.6 becomes
SOLVED + DROPPED + TORN = FRAMES_SEEN - LOST_FRAMES + frames sent + frames torn,
with the two replay counts taken modulo their widths, plus any frame in capture or
in the engine.

REPLAY_SAMPLES must equal m x n - 1 for the SIZE register in force. A replay frame
must end on its m x n-th sample, so a shorter frame and a longer one are both torn
(section 6) and counted in TORN, while the reader counts them as sent. A slot holds
bare samples without their shape, so a frame replayed under a SIZE of the same
m x n and another n is solved from the wrong elements without any count, and the
host must replay a slot under the SIZE that it was loaded for. While replay is the
source every link frame is dropped and counted, and the bridge FIFO drains at all
times.

The reader moves at most one sample per cycle from its queue, 200 MB/s, so the
HyperRAM sets the pace. The reader sends one read request at a time and the next
only after the req_done of the last, and each 256-word request takes 540 cycles
with single latency and 588 with every segment doubled (section 11.7). The 32
requests of a full-size frame of 8,192 words therefore hold the slot for the times
below when no other requester is served.

.. table:: Replay read of a full-size frame

   ===================================  ================  ========
   Latency of the segments              Cycles            Time
   ===================================  ================  ========
   all single                           32 x 540          345.6 us
   half doubled (device model)          32 x 564          361.0 us
   all doubled                          32 x 588          376.3 us
   ===================================  ================  ========

Every burst that the arbiter grants to another requester between two reads adds
its own length, and a record burst or status block of the trace writer goes ahead
of the reader whenever one is due (section 11.5). While a list is replayed with
recording, the reader's frame overlaps the weights and status block of the solve
that released its buffer and the first R rows of the next solve. A copy of the
top-level testbench with a monitor of the arbiter, run at full size on the looped
lists of b1efdc1, measured the holds below. The device model doubles the latency of
about half the transactions.

.. table:: REPLAY hold at full size

   ==============================  ==============  ==============
   Figure                          r = 8           r = 12
   ==============================  ==============  ==============
   hold, no solve running          361.0 us        360.0 us
   hold, list replayed with        401.9 to        410.6 to
   recording                       402.7 us        412.7 us
   trace writer's bursts in that   12, 1,064       13, 1,384
   hold                            words, 41 us    words, 51 us
   ==============================  ==============  ==============

The hold stays well inside the 1.05 ms of a solve. A replayed matrix is recorded
like a link matrix when CONTROL[2] is set, but it is not copied again. Its record
goes to the record words of the replayed slot, and the matrix words stay as the
host loaded them.

11.5 Host DMA
-------------

The DMA engine moves the words of one host request at a time between the USB bridge
and HyperRAM. The request format, its checks and its status codes are given in the
interface datasheet (section 5). The engine's buffer is one block RAM of 512
words, and the engine sends bursts of up to 256 words to the HyperRAM, one at a
time. A write burst is sent only when all its words are in the buffer, so a burst
never waits for the host. A read burst is sent only when the buffer has room for all its words,
because read data cannot be stalled. With a 512-word buffer the USB side fills or
drains one half while the other half is in a burst.

The requesters are the DMA engine, the trace writer and the replay reader. The
arbiter grants one burst at a time, from its grant to its completion, and takes the
requesters in turn, starting after the last one served. From the last R entry of a
record to its status block (section 11.3), and whenever a record burst or status
block of the trace writer is due, the arbiter takes no DMA or replay burst. The
record's bursts therefore wait at most for the one burst in flight when its last R
entry comes. A DMA or replay burst waits at most for one burst of each of the other
two requesters, at most 512 words, and for one record's weights and status block,
about 2,000 cycles (40 us), so at most about 3,000 cycles (60 us) in all, far
inside the 16,384-cycle time-out below. The record's hold is granted before it
starts, so no DMA request that the record waits for is kept out. A weight stream
held by the transmitter lengthens the record and the wait with it.

A request holds its slot from the check of its slot word to the completion of its
last burst, and the rules between its hold and the others are given in section
11.6. A DMA_READ releases its slot when its last burst is complete, while the bridge
may still be sending the last words from the buffer to the host.

A DMA request that meets a HyperRAM fault ends with status 2 rather than waiting. A
burst that ends with the controller's error flag (section 11.7) ends the request,
and so does a burst that is not accepted within 16,384 core cycles (328 us), more
than five times the longest wait above, which covers an hram domain held in reset.
No further burst is sent, and the remaining words are taken from the host and
dropped, or returned to it as zeros, so the host always gets exactly the words and
the status that it expects.

11.6 Ordering
-------------

Four holders share the slots: a DMA request, the trace copier's copy (COPY), the
record writer (RECORD) and the replay reader (REPLAY). Every HyperRAM burst is made
under a hold on its slot, and the arbiter keeps one request in flight from its
acceptance to its req_done, so bursts never overlap at the device. The holds are
listed below.

.. table:: Slot holds

   ======  =========================  ===========  ===================================
   Holder  Slot                       Area         Held
   ======  =========================  ===========  ===================================
   DMA     any slot, ring slots read  any          accepted header to the req_done of
           only                                    its last burst
   COPY    TRACE_NEXT at copy start   status and   copy start to the req_done of the
                                      matrix       last matrix word or of a failed
                                                   burst
   RECORD  ring slot of its copy, or  record       solve start to the req_done of the
           the replayed slot                       status block or of a failed burst
   REPLAY  list entry                 matrix       slot taken for a frame, ahead of
                                                   its first read, to the req_done of
                                                   its last read
   ======  =========================  ===========  ===================================

The slot manager rejects a DMA header (status 3, DMA_STATUS[2]) when COPY, RECORD or
REPLAY requests its slot, whether the hold is granted or still waiting, and it
rejects a DMA_WRITE to a slot of the ring region while the ring is in use. A hold
request is granted when no DMA request holds the slot. A header and a hold request
on one slot in the same cycle therefore give the hold, and a holder waits for at
most the one DMA request that held the slot when it asked, at most 1,024 words. That
bound assumes a host that keeps its USB FIFO moving. A host that stops in the middle
of a DMA request keeps its slot held until it goes on. A COPY that waits for that
slot holds only its own matrix, whose copy stops in the trace copier and which is
solved once the copy ends, and never the solve in progress (section 11.3). A RECORD
that waits for its slot holds its own solve's weight frame once the record queue is
full, and the next solve until the status block is written.

COPY and RECORD of link matrices use ring slots, REPLAY uses replay slots, and the
two regions never overlap. The RECORD of a replayed matrix writes the record area of
the slot that REPLAY reads the matrix area of, and the two holds may be granted
together. No other pair of holders meets on a slot, so none of them waits for
another. Up to three link matrices can have a ring slot whose record is not
complete: the one whose solve or weight frame is running, one waiting in the other
column buffer, and the one whose copy starts. A ring region of fewer than three
slots is therefore not used, and copies are skipped as with no ring region. The
trace writer takes a COPY_START only after the status block of every record whose
weight frame has ended is written. With both rules a copy never reaches a slot whose
record is open. A COPY_START that waits stays in the trace copier (section 11.3), so
the SOLVE_START and R_ENTRY words of an open record pass it.

The first write of a copy sets the slot's status block to zero, ahead of the matrix
words, and so does the first write of a record, ahead of its R rows. Between a
copy's end and its solve's start the slot is not held, and without the clear a
DMA_READ there would return the new matrix beside the previous record with its valid
status block. Without the record's own clear, a record of a replayed slot cut by an
hram reset would leave the previous status block beside part of the new R rows.
TRACE_RECORDS increments at the req_done of a record's status block, so a DMA_READ
accepted after the host has seen the count returns the complete record, unless the
ring has started a copy into that slot since. A host reads a record in several
requests and reads the status block first and last. The record is consistent when
both reads are equal and non-zero, because every copy and every record into the slot
clears the status block first, a copy or record whose burst fails writes nothing
more, and every new record writes another sequence number.

A DMA_WRITE that has completed before a replay frame's first read is replayed
whole, and a slot is never read while a DMA request writes it. A matrix loaded in
several requests is whole only if the slot is not replayed between them, so the
host loads slots that are not in the running list. The record of a replayed solve
describes the matrix as it was read. A host that loads the slot again before that
record is counted gets a record that does not match the matrix area.

The rules were model-checked in formal/ with three ring slots and one replay slot
(hram_slots.m, one event per rule) and, cycle by cycle, the slot manager's hold
table, the DMA header check, the arbiter and TRACE_RECORDS (hram_pipeline.m). The
findings that changed the rules first written for the design are listed below.

.. table:: Ordering findings

   ==================================  ============================================
   Rule first written                  Counterexample and fix
   ==================================  ============================================
   COPY and RECORD never wait for      With two ring slots the copy of a third
   each other                          matrix lands on the record still open for
                                       the first. Fix: a ring is used only with
                                       three slots or more, and due status blocks
                                       are written before a COPY_START.
   A copy waits for the slot instead   A COPY_START waiting in the trace port held
                                       back the R_ENTRY words of the record it
                                       waited for (deadlock). Fix: copy words enter
                                       the port only with trace_copy_allow.
   A DMA header checked in the same    If the header wins over a grant due in its
   cycle as a grant is rejected        cycle, a holder that waited through one DMA
                                       request loses its slot to the next header.
                                       Fix: headers are checked against requests.
   DMA_WRITE allowed to any slot       A write between a copy's end and its solve's
   that is not held                    start puts another matrix under a record
                                       that is then completed. Fix: rejected.
   Status block written last only      A DMA_READ after a ring wrap returns a new
                                       matrix with the old valid status. Fix:
                                       status block cleared at copy start.
   ==================================  ============================================

11.7 Controller
---------------

The HyperRAM block has three parts. The port (``hyperram_port``) in the core domain
takes the requests of the arbiter and holds the HyperRAM registers. Three
asynchronous FIFOs carry commands, write words and responses between the domains.
The controller (``hyperram_controller``) in the hram domain runs one HyperBus
transaction at a time through the I/O cells of the PHY (``hyperram_phy``). One hram
cycle of 20 ns moves one 32-bit word, two CK periods at 100 MHz, and word w is the
device's half-word address 2w, bits [31:24] first.

The port cuts a read request into segments of at most 16 words and a write request
into segments of at most 32 words, and each segment is one transaction with CS#
low. The lengths keep CS# low for less than the 1 us tCSM of a device rated to
105 degrees C (clock and reset plan, section 5), with doubled latency and with a
read that fails in its time-out. A read segment is sent as soon as the request is
accepted.
A write segment is sent when all its words are in the write FIFO (256 words, one
block RAM), so a transaction never waits for write data. The request completes with
req_done once every segment has completed, and req_error is set with it when any
segment failed.

Every transaction follows the timing below, in hram cycles from the cycle in which
CS# falls. CK toggles only during command-address, latency and data words, and it is
low whenever CS# falls or rises.

.. table:: Transaction timing

   ===================  =============================  ====================================
   Step                 hram cycles                    Pins
   ===================  =============================  ====================================
   setup                1                              CS# low, CK low
   command-address      2                              CA[47:0] in the first 1.5 words
   latency              (L - 2) / 2, or L - 1 doubled  DQ released, CK running
   data                 segment words                  write: RWDS driven low from one word
                                                       ahead; read: strobes counted
   end                  4                              CK stopped, CS# rises at the end
   recovery             at least 3                     CS# high (60 ns)
   ===================  =============================  ====================================

The latency count L starts at the third CA clock, so the first data byte is on CK
clock L + 3, or 2L + 3 when RWDS was high during command-address. HRAM_LATENCY sets
L to 4 or 6. An odd L would put single-latency data half a word off the x2 gearing,
and 4 is the smallest count the device takes at 100 MHz (assumed, see the clock and
reset plan, section 5), so other values are ignored. The controller writes CR0 before
its next transaction after every reset of its domain, after RESET# has been released
through HRAM_CONTROL[1], and after every write of HRAM_LATENCY. A reset of the hram
or core domain is followed by two CR0 writes, the first with L = 6 and variable
latency, the controller's own reset setting, and the second with the setting of
HRAM_LATENCY. The two values are equal after a core reset, which also resets
HRAM_LATENCY. After a reset of the hram domain alone, a request or identification
read that the port starts in the first core cycle in which it sees that domain out
of reset runs between the two writes, with L = 6 and variable latency. The value
written is given below. A register write has no latency, and CR0 follows CA in the
second half of the second word.

.. table:: CR0 value written

   ======  ====================  ======================================================
   Bits    Value                 Meaning
   ======  ====================  ======================================================
   15      1                     normal operation
   14:12   000                   default drive strength
   11:8    1111                  reserved
   7:4     0001 (L = 6) or       initial latency
           1111 (L = 4)
   3       HRAM_LATENCY[4]       fixed latency (1) or variable latency (0)
   2       1                     legacy wrapped burst (only linear bursts are used)
   1:0     11                    wrapped burst length, unused
   ======  ====================  ======================================================

The DDRDLLA of the DQS group is reset with the hram domain, and the strobe delays
that it sets are not settled until it locks. No transaction starts, the CR0 write
included, while its LOCK output, taken through a two-flop synchronizer, is low. A
loss of lock at any other time stops new transactions in the same way, and CR0 is
written again once the DLL has locked. HRAM_STATUS[4] is low from the loss of lock
until that write. A CR0 write that ends after the lock or RESET# was lost does not
count and is repeated. The lock time is an assumed figure of the clock and reset
plan (section 5).

With variable latency the device drives RWDS high during command-address when it
needs the doubled latency. The controller samples that level on the sense pin 40 ns
after CS# falls, through two flip-flops. With fixed latency every transaction takes
the doubled latency, whatever the sense pin shows.

Read data is captured on the RWDS strobe through the DQSBUFM and IDDRX2DQA cells,
and one word is taken at every DATAVALID. The read window opens in the first latency
word, after command-address has left the pins, and closes after the last word. A read
that gets no DATAVALID for 16 hram cycles after its last CK word fails. CS# then
rises, the capture cells are reset, and the words still missing are sent to the core
side as zeros, so a failed read still delivers exactly req_length + 1 words.

The longest CS# low times follow from the timing above at L = 6 with doubled
latency, and are given below. Nothing else can stall a transaction: a write
segment is sent only when its words are in the FIFO, a missing write word fails
the segment without waiting, and read data is never held back.

.. table:: Longest CS# low time

   ===============================  ==============================  ==========  =======
   Transaction                      hram cycles                     Cycles      Time
   ===============================  ==============================  ==========  =======
   write segment of 32 words        1 + 2 + 5 + 32 + 4              44          0.88 us
   read segment of 16 words         1 + 2 + 5 + 16 + 5 + 4          33          0.66 us
   read segment of 16 words that    1 + 2 + 5 + 16 + 17 + 4         45          0.90 us
   fails in the time-out
   ===============================  ==============================  ==========  =======

The read's term of 5 is the delay from its last CK word to its last strobe in the
simulation models. A read segment of 21 words that fails would reach the 1 us
limit. The device model flags any CS# low time above 1 us.

A reset of the hram domain alone resets the controller and the hram sides of the
FIFOs asynchronously. CS# goes high, DQ and RWDS are released and CK stops at once,
whatever the transaction was doing. RESET# is held low for at least 320 ns and the
first transaction starts 640 ns after it rises, and not before the DLL has locked
(above). The core side sees the reset through a synchronizer and resets its sides of
the FIFOs at the same time. A request in flight then completes on the core side with
req_error: a read delivers its remaining words as zeros, and a write takes its
remaining words and drops them. req_ready is low while the hram domain is in reset,
and the first request after it waits for the CR0 write. An identification read in
flight completes with HRAM_STATUS[3] set and HRAM_ID_DATA zero. A reset of the core
domain alone also resets the controller and the FIFOs, which ends a transaction in
the same way, but it leaves RESET# high. The registers of the port keep their values
through a reset of the hram domain.

While HRAM_CONTROL[1] holds RESET# low, the controller takes every command and fails
it at once without selecting the device. A read delivers zeros, and the words of a
write are taken from the FIFO and dropped, both with req_error. A transaction already
running when RESET# falls runs on and, if it is a read, ends in the time-out.

The bandwidth follows from the timing above. At L = 6 a read segment of 16 words
keeps CS# low for 30 hram cycles (1 + 2 + 2 + 16 + 5 + 4) and high for 3, so the
segments of one request start every 33 cycles, or 36 with doubled latency. The port
queues all the segments of a read at once, so nothing else separates them. Between
two requests CS# stays high for 15 cycles instead of 3, while the completion of the
last segment crosses to the core, the requester sends its next request, the arbiter
grants it and the first command crosses to the hram domain. The read rates of one
requester that sends 256-word requests one after another are given below.

.. table:: 256-word read requests

   =======================  ====================  ======  =========
   Latency of the segments  First CS# fall to     Cycles  Rate
                            the next request's
   =======================  ====================  ======  =========
   all single               15 x 33 + 45          540     94.8 MB/s
   half doubled             15 x 34.5 + 46.5      564     90.8 MB/s
   all doubled              15 x 36 + 48          588     87.1 MB/s
   =======================  ====================  ======  =========

From its grant to its req_done a 256-word read takes up to about 585 cycles.
A write request must first fill the write FIFO with a segment, after which the next
segment fills while the previous one is written. A write segment of 32 words takes
44 cycles (41 with CS# low and 3 high), so a 256-word write with one word per cycle
from the requester takes about 390 cycles, 130 MB/s, and up to about 415 with
doubled latency. The device's peak is 200 MB/s, and trace, replay and host DMA
together need about 90 MB/s.

