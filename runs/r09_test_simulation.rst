Run 9: BIST and scan simulation of the final netlist
====================================================

These are the simulation results that go with the hand-off views. They were
made on the final netlist of run 9 (``6_final.v`` after fill, 105,903 cells),
built from a clean clone of commit cf84421 by ``make signoff
SIGNOFF_FLAGS=--record``, which runs ``make bist-netlist``, ``make scan-flush``
and ``make xcheck`` after the sign-off command. The netlist is simulated
without timing, with the kit's cell models and our plain-overwrite SRAM models.
The sign-off command also runs the testbench on this netlist (its gatesim
check, 24 of 24 items passed in the same run).

Memory BIST
-----------

The testbench loads the TAP's IDCODE, starts BIST through the TAP and polls
``BIST_STATUS`` until the done bit is set. March C- runs on all 20 SRAMs at
once. In the 22-bit status word, bit 0 is the done bit, bit 1 flags any fail
and bits 21 to 2 flag the failing macros (specification, Test access port). The
clean run:

.. code-block:: text

   IDCODE 10000001
   BIST_STATUS before start 000000
   BIST started at 2033 ns, start bit was 0
   poll 3 BIST_STATUS 000001
   BIST done by 5053 ns, BIST_STATUS 000001

Each of the other 20 cases plants one stuck cell in one SRAM's model
(``tb/salu_bist_faults.txt``), and the status must flag that macro and no
other:

.. code-block:: text

   clean              no fault                                 expect none           read 000001 (no fail)          PASS
   bank0_group0_sa1   bank0.group0 row 0 bit 0 stuck-at-1      expect bank0.group0   read 000007 (bank0.group0)     PASS
   bank1_group2_sa0   bank1.group2 row 64 bit 5 stuck-at-0     expect bank1.group2   read 000103 (bank1.group2)     PASS
   bank3_group3_sa1   bank3.group3 row 0 bit 127 stuck-at-1    expect bank3.group3   read 020003 (bank3.group3)     PASS
   uniform_bank3_sa0  uniform.bank3 row 31 bit 15 stuck-at-0   expect uniform.bank3  read 200003 (uniform.bank3)    PASS
   bist_faults PASS: 21 of 21 cases, every planted fault reported on its own macro alone (50 s)

Every one of the 16 register-file SRAMs and the four uniform SRAMs has a case,
with stuck-at-0 and stuck-at-1 cells on the first, last and inner rows and
bits. The models plant single stuck cells only, so coupling and address
decoder faults, which March C- also detects, are not exercised.

Scan shift
----------

The flush test holds ``scan_mode`` and ``scan_en`` high, shifts a pattern
through all 16 chains at once and compares every bit at ``scan_out`` with what
the chain definitions (``make scan``) predict, including the inverting chains
(the ASAP7 scan flop has only an inverted output) and the one lockup latch:

.. code-block:: text

   chain flops latches length   seen  match  from inverted seen compared mismatches x after flush
       0  1687       0   1687   1687   100%     0      yes  yes     3713          0             0
       1  1688       0   1688   1688   100%     1       no   no     3712          0             0
     ...
      15  1688       1   1688   1688   100%    15       no   no     3712          0             0
   scan-flush PASS: 16 of 16 chains, 1687 to 1688 cycles, 0 mismatches in 59400 bits, no x after flush

The shift runs without timing. Shift timing at 100 MHz, with the clock tree
and the lockup latch, is closed by the sign-off command in the shift mode.
The stuck-at coverage of the capture cycle is in the run 9 record.

Unknown outputs after reset
---------------------------

The four-state simulation starts every flop and SRAM word unknown, applies the
resets and checks that no control output is unknown afterwards:

.. code-block:: text

   xcheck PASS rtl: 10 control outputs in 1375 cycles, 0 unknown samples; 9 reads, 2 retired, IDCODE read (0 s)
   xcheck PASS netlist: 10 control outputs in 1375 cycles, 0 unknown samples; 9 reads, 2 retired, IDCODE read (1 s)

Not run
-------

The netlist simulations use no SDF, so they check function and scan order but
not timing, which the sign-off command's timing checks cover. A tester pattern
set (ATPG patterns in a tester format) is not part of this release.
