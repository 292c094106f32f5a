place-06: placement with the one-hot word select
================================================

The flow ran ``make place`` (8 threads) on the RTL of commit e34e7c9, which
picks each data macro's load word with a one-hot register loaded beside the
MEM address instead of the address bits themselves.

Results
-------

=============================  ==============  ==============  ==============
figure                         place-04        place-05        place-06
=============================  ==============  ==============  ==============
RTL commit                     b7c7925         5aa71b0         e34e7c9
setup WNS, slow corner         -141.8 ps       -240.8 ps       -117.8 ps
setup TNS, slow corner         -11,500 ps      -40,082 ps      -10,869 ps
failing endpoints              289             not counted     311
below -55 ps                   84              not counted     81
hold WNS, fast corner          -11.4 ps        -9.2 ps         -7.5 ps
cells placed (no taps, macros) 61,544          62,428          62,216
=============================  ==============  ==============  ==============

This is the best placement of the block so far, and it misses the goal of
-55 ps by 63 ps.

Diagnosis
---------

What fails below -55 ps falls in two groups:

============================================================  ====  =========
path                                                          ends  worst
============================================================  ====  =========
``ex_value_a/b`` into the 16 x 17 partial products (EX)         37  -117.8 ps
partial products through the 64-bit sum to the WB result and     67  -106.1 ps
vector operands (MEM)
``ex_rs1`` and ``ex_ctx`` bypass compare into the ALU, the       41  -89.5 ps
address adder and the MEM control flops
============================================================  ====  =========

Both multiplier stages are full: the partial products take the whole EX
cycle, and the MEM cycle holds the four-input 64-bit sum, the high or low
select and the WB result multiplexer. The EX bypass compares the register
numbers and contexts of MEM, WB and the refill write in EX before the operand
multiplexer.

Next step
---------

Split the multiplier into three stages (partial products, carry-save sum,
carry-propagate add in WB ahead of the result register) or encode it radix-4
with a registered carry-save tree, holding a dependent bundle one more cycle;
and compute the bypass selects in DE from the registered destinations, so
that EX starts at the operand multiplexer.
