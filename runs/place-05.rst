place-05: placement after the fixes of place-04
===============================================

The flow ran ``make place`` (8 threads) on the RTL of commit 5aa71b0, which
answers the four path groups of place-04: STATUS.HALTED reads a registered
idle flag, the store buffer registers its per-entry overlap and cover bits and
chooses the youngest entry in MEM, and the entered count keeps its successor
in a register.

Results
-------

=============================  ==============  ==============
figure                         place-04        place-05
=============================  ==============  ==============
setup WNS, slow corner         -141.8 ps       -240.8 ps
setup TNS, slow corner         -11,500 ps      -40,082 ps
hold WNS, fast corner          -11.4 ps        -9.2 ps
cells placed (no taps, macros) 61,544          62,428
=============================  ==============  ==============

Diagnosis
---------

The groups of place-04 are gone, but the WB result and vector operands fail
again, now from the half-select bit of the MEM address::

  u_core.u_lsu.mem_addr[3]$_DFFE_PP_/QN     69.3
  place24969/Y (fanout 12)                 193.1
  load_slew26702/Y (fanout 13)             268.7
  wire26701/Y (fanout 22)                  324.2
  _094985_/Y (fanout 14)                  1065.5
  u_core.wb_result[27]$_DFFE_PP_/D        1295.9   slack -240.8

``mem_addr[3]`` selects the high or low macro of both ways, 256 multiplexer
selects in all, and the placer put the flop far from the data macros, so the
repair built four levels of buffers and wire repeaters. In place-04 the same
net was placed closer and did not fail.

Fix
---

Commit e34e7c9 picks each macro's word with a one-hot register loaded with
the MEM address, four flops of fanout 64, and keeps the row multiplexer only
for a forwarded write row.

The first routed pass (route-02) starts from this placement,
because a new placement and route would not finish in the time left. Its
figures are those of commit 5aa71b0's RTL.
