=====================
Agnel-WB memory BIST
=====================

The band of Agnel-WB is eight two-port macros of 128 words by 64 bits
(``fakeregfile_128x64``), one for each pixel of a segment. The march BIST
``wb_mbist`` sits at the centre of the top and tests all eight at once on
``clk``. While it runs, the band's multiplexers give both macro ports to it.
It writes through the write port and reads through the read port in the same
cycles, with one address and one data bit shared by all eight macros. Every
word read is compared bit by bit, as it stands in the band output register,
with the expected background, and a mismatch sets the FAIL bit of its macro.


March
=====

The march is March C- over the 128 addresses, run twice, the second time
with the data inverted. A word is always written
whole (the macros' bit mask is tied high), and every bit of every macro
takes the same value.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Element
     - Address order
     - First background
     - Second background
   * - 0
     - up
     - w0
     - w1
   * - 1
     - up
     - r0, w1
     - r1, w0
   * - 2
     - up
     - r1, w0
     - r0, w1
   * - 3
     - down
     - r0, w1
     - r1, w0
   * - 4
     - down
     - r1, w0
     - r0, w1
   * - 5
     - up
     - r0
     - r1

Each element takes 129 steps. At step s the read port reads address a(s) and
the write port writes a(s-1), the word read one step earlier. The two ports
therefore never meet on one address in a cycle, and the first read of an
element comes one edge after the last write of the element before it. The
twelve elements take 1,548 steps, with 1,280 reads and 1,280 writes of every
macro.

A read passes three stages before it is judged. The BIST's port registers
load at edge P, the macros read at P+1, the band output register loads at
P+2, and FAIL takes the result at P+3. The march ends when the last read has
been compared. How a march is requested and granted, its length in cycles and
what the stream ports see meanwhile are given in the Agnel-WB interface
(Memory BIST).


Registers
=========

Both registers are on the AXI4-Lite port. BIST_STATUS lives in the core
domain and is cleared by ``rst_n``. DONE and FAIL are cleared when a march
begins.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 14 40

   * - Register
     - Offset
     - Bits
     - Field
     - Access
     - Meaning
   * - CONTROL
     - 0x00
     - 0
     - BIST_START
     - W, reads 0
     - Writing 1 requests a march. Ignored while BUSY is 1.
   * - BIST_STATUS
     - 0x14
     - 0
     - BUSY
     - RO
     - A march is requested or running.
   * - BIST_STATUS
     - 0x14
     - 1
     - DONE
     - RO
     - The last march ran to its end.
   * - BIST_STATUS
     - 0x14
     - 15:8
     - FAIL
     - RO
     - Bit m is set when a read of macro m mismatched in the last march.


The march on the final netlist
==============================

The sign-off's gate-level check runs every run of the testbench on the
synthesized netlist and on the final netlist of the top, from three random
starting states and from all ones, with cells from their Liberty functions
and no delays. The band macros are simulated from the model that the top's
sign-off configuration names, the testbench's macro model with its fault
hooks (``tb/fakeregfile_128x64.sv`` and ``tb/fakeregfile_fault.sv``). The
testbench sets the hooks while the run goes on. One forces a bit of the read
data of one word of one macro to a fixed value (a stuck bit). The other
forces a bit of a victim word when a write moves the same bit of an
aggressor word (a coupling fault). A macro is picked by the index in its
instance path (``pixel[m]``), which the final netlist keeps.

The run ``+test=bist`` starts these marches on an idle block and checks
BIST_STATUS after each:

.. list-table:: ``+test=bist`` on the final netlist (run top-full-1)
   :header-rows: 1
   :widths: 24 42 17 17

   * - Case
     - Fault
     - Expected
     - FAIL seen
   * - Passing march, a second start written while BUSY
     - none
     - 0x0000_0002
     - FAIL 0x00
   * - Stuck bit
     - Bit 11 of word 37 of macro 5 reads 1
     - 0x0000_2002
     - FAIL 0x20
   * - Fault removed
     - none
     - 0x0000_0002
     - FAIL 0x00
   * - Coupling, first background
     - In macro 2 a rising write of word 100 sets bit 19 of word 20, for the
       first 900 cycles of the march
     - 0x0000_0402
     - FAIL 0x04
   * - Coupling, second background
     - In macro 6 a falling write of word 100 clears bit 42 of word 20, from
       900 cycles on
     - 0x0000_4002
     - FAIL 0x40

The same run then starts marches right after a frame, 20 segments before the
end of a frame, and at 13 offsets against a frame start, checks that every
window around them is correct, and shows that a start written during a core
reset is lost and that a core reset aborts a running march. In run top-full-1
the ``+test=bist`` run passed on the final netlist from every start (seed 1,
2 and 3 and all ones), as it did on the synthesized netlist, and so did the
other seven runs. The ``+test=cfg_reset`` run also completes a march on both
netlists. The ``+test=cfg_restart`` run shows that a configuration reset before the
first frame start after a core reset stops a running march and clears an
ended march's DONE and FAIL, and that after a frame start it keeps them. It
passes on the RTL and, in run top-full-9, on the top's synthesized and
final netlists from every start.

Every march of the table ran all twelve elements. The stuck bit is found by
the first read of word 37 in element 1. The coupling cases need the
descending elements. In an ascending element the write of word 100 that
sets off the fault comes after word 20 has been written with the value that
the fault forces, so it changes nothing. Only a descending element changes
word 100 before it reads word 20. Element 3 is the only one that does so with
a rising write in the first background, and with a falling write in the
second, so the two FAIL bits show that element 3 of each background ran in
descending order.

The simulated final netlist drives every macro clock pin from ``clk`` through
buffers alone, with no clock gate between them.


What the march does not cover
=============================

- Faults between bits of one word. All bits of a word, and of all eight
  macros, are written with one value at once, and no checkerboard or stripe
  background is used.
- Retention. No pause is made between a write and the read of it.
- A read that returns the right value but upsets the cell. The element's own
  write overwrites the word one cycle later.
- The bit mask, which is tied high, and a read and a write of one address in
  one cycle. The function uses neither.
- Speed. On silicon the march runs at ``clk``, but the macros' access,
  setup and hold times are known only from their typical-only Liberty, which
  the timing checks derate by 10%, and the gate-level runs have no delays.
  The run shows the function and the connections of the final netlist, not
  its timing.
- Faults outside the macro model. Every fault of the run is injected in the
  behavioural model, one at a time. None was placed on the netlist's wires
  between the band and the macros.
- Diagnosis. FAIL names the macro, not the word or the bit, and the block has
  no repair.
- The functional paths around the band (the ingress write path, the
  sequencer's addresses and the broadcast tree), which are left to scan
  test.
