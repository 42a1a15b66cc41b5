Sign-off rtl check on run r18's netlists
========================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register (sign-off help on logic,
section equiv, rtl). On run r18 it proved all 488 outputs, but it reported 4,377 of 13,511 register next states and
732 of 1,480 macro inputs as different, while ``equiv`` proved the final netlist equal to the synthesized one.
The check was run again with ``--only rtl -j 4`` from a clone of commit ``2c10cd0`` (RTL, constraints and design
JSON identical to run r18's inputs), on run r18's synthesized netlist, its database after cloning and its final
database, and on copies of the cloned database with some or all clones joined back into their registers. The
rerun on the final database gave exactly run r18's list of points. Every run on the engine took 170 to 240 s with
a peak of about 2 GB, against 700 s inside run r18's full sign-off.

Cause
-----

Of run r18's 4,377 registers, 112 were reported as different and 4,265 as different only through registers without
a partner (334 in the RTL, and 373 in the netlist, of which 301 are clones). The 732 macro inputs are 229 of the
stub banks (read address, read enable, write mask) and 503 of the coefficient tables (address, enable, write data).
By unit, and on the cloned database with only the drain-register clones or with every clone joined back:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run r18
     - Only ``lane_pop`` clones
     - Clones joined back
   * - stub writer
     - 2,151
     - 1,221
     - 0
   * - road (stub banks, scoring, bank check)
     - 731
     - 669
     - 0
   * - refit pass 2
     - 682
     - 164
     - 32
   * - refit pass 1
     - 479
     - 200
     - 32
   * - extrapolation
     - 317
     - 74
     - 0
   * - refit chain, context delay, ``mon_stub_drop``
     - 17
     - 16
     - 0
   * - all
     - 4,377
     - 2,344
     - 64

Two faults of the check add up. Before cloning, the synthesized netlist fails only 64 registers, ``s3_dcurv`` and
``s4_dphi0`` of both refit passes. Synthesis merges the three copied sign bits of each 13-bit residual
(``s1_residual[15:13]`` into bit 12) and then replaces the product-row bits that become constant by constants. Some
of these bits are constant 1 (bits 18 to 16 of ``s2_product_high`` rows 1, 2, 5 and 6 in a simulation of one pass).
The rows have no reset and load behind a clock gate that stays closed during reset, so before the first candidate
the RTL holds its power-up value where the netlist has a constant. The check does not pair these registers and
proves a difference in the stage that sums the rows. A design of 85 registers (one Booth product of a 13-bit
sign-extended residual and a 12-bit coefficient, its two carry-save rows registered without reset behind a clock
gate, summed and saturated in the next stage) fails the same way. It passes with the rows on the free-running
clock, and with 16-bit residuals. Icarus runs the RTL and the netlist of that design side by side for 199,992
compared cycles without a mismatch, and finds 87,748 mismatches when the D inputs of two row bits are swapped.
Registers that load a plain constant behind a gate are matched (five small cases pass).

The other 4,313 registers and all 732 macro inputs come from the clones. With all 324 clones of run r18 joined
back into their registers, the cloned database fails the same 64 registers as the synthesized one. The 276 clones
outside the writer's drain registers (``lane_pop``, the netlist's name for ``stub_queue_drain``) add nothing. The
48 ``lane_pop`` clones alone fail 2,344 registers, and the 8 of bank 0 fail 1,138, in the extrapolation unit, the
road and both refit passes as well as the writer. A single clone of bank 0's ``lane_pop[1]`` adds nothing on this
netlist. The points file then lists each bank's ``lane_pop`` vector as one point, and the RTL's merged residual
sign bits have no partner. The stub writer alone passes with all 48 clones. Placed beside the 85-register
product (no wire between them), one ``lane_pop`` clone raises its misses from 16 to 266, and 48 clones to 1,535
registers and 6 writer outputs. Beside a product with 16-bit residuals, which passes on its own, 48 clones pass.
So the clone fault needs an unpaired register elsewhere in the design, and the engine has the refit passes.

Settings
--------

Listing the product rows in ``[[retimed]]`` changes nothing where it matters. The synthesized netlist still fails
the same 64 registers, also with every carry-save register of the passes listed, one refit pass still fails 32
and the 85-register case 16. Those registers are reported as different, and the check excuses only registers that
differ through unpaired ones. On the final netlist the count falls from 4,377 to 4,128 (3,811 with every
carry-save register listed) only because the listed registers leave the comparison, while the RTL registers
without a partner rise from 334 to 566 (881).

Listing the drain registers removes the whole clone effect. With the entry below, the final netlist fails the
same 64 registers as the synthesized one, every macro input is proved, and no point is excused. Every register
that ``lane_pop`` feeds is proved, so the random runs are not needed. The check then compares 13,907 registers
instead of 13,511, because it pairs the clones too. The help describes ``[[retimed]]`` for registers that
synthesis moved, and these registers were cloned, so the reason says what the entry does.

.. code-block:: toml

   # Writer drain registers
   # Their flops take the name of the lane_pop alias and are cloned after placement.
   # Paired by name, the clones make the rtl check lose partners far outside the
   # writer, so the check pairs them by behaviour.
   [[retimed]]
   registers = ["u_road.u_writer.bank*.lane_pop*"]
   reason = "the drain registers are cloned after placement and are paired by behaviour, because pairing them by name makes the check lose the partners of registers outside the writer, and every register that they feed is still proved"

No documented setting clears the 64 refit registers, so ``rtl`` stays a fault of the check in signoff/pending,
with the lockstep simulation in its place.

Runs on the engine
------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Setting
     - Registers failing
     - Macro inputs failing
     - Check (s)
   * - final
     - none
     - 4,377 of 13,511
     - 732 of 1,480
     - 217
   * - synthesized
     - none
     - 64 of 13,583
     - 0
     - 204
   * - after cloning
     - none
     - 4,379 of 13,511
     - 732 of 1,480
     - 229
   * - after cloning, all 324 clones joined back
     - none
     - 64 of 13,583
     - 0
     - 226
   * - after cloning, only the 276 other clones
     - none
     - 64 of 13,817
     - 0
     - 215
   * - after cloning, only the 58 ``stub_queue_read`` clones
     - none
     - 64 of 13,606
     - 0
     - 210
   * - after cloning, only the 48 ``lane_pop`` clones
     - none
     - 2,344 of 13,396
     - 0
     - 228
   * - after cloning, only bank 0's 8 ``lane_pop`` clones
     - none
     - 1,138 of 13,431
     - 0
     - 231
   * - after cloning, only bank 0's ``lane_pop[1]`` clone
     - none
     - 64 of 13,584
     - 0
     - 200
   * - synthesized
     - product rows
     - 64 of 13,583
     - 0
     - 173
   * - synthesized
     - carry-save registers
     - 64 of 13,587
     - 0
     - 169
   * - after cloning
     - product rows
     - 4,115 of 13,263
     - 732 of 1,480
     - 185
   * - final
     - product rows
     - 4,128 of 13,262
     - 732 of 1,480
     - 220
   * - final
     - carry-save registers
     - 3,811 of 12,960
     - 732 of 1,480
     - 184
   * - final
     - drain registers
     - 64 of 13,907
     - 0
     - 199
   * - final
     - drain registers, product rows and carry groups
     - 64 of 13,907
     - 0
     - 223

The 64 registers are ``s3_dcurv`` and ``s4_dphi0`` of both passes in every run that shows them. The settings
list these registers of ``u_refit_chain.refit*`` in ``[[retimed]]``: ``s2_product_high*`` (product rows),
``s2_product_low*`` (carry groups), and those two with ``s4_deflection_sum*`` and ``s4_deflection_carry*``
(carry-save registers). "Drain registers" is the entry above.

Reduced cases
-------------

Each case was synthesized with the flow's mapping commands (without its delay script) and checked with the same
check. None of them is part of the repository.

.. list-table::
   :header-rows: 1

   * - Case
     - Clones
     - Setting
     - Result
     - Check (s)
   * - one refit pass, 13-bit residuals
     - none
     - none, or four lists of product rows
     - 32 of 1,596 registers
     - 32 to 37
   * - one product, two rows
     - none
     - none, or product rows
     - 16 of 85 registers
     - 13 to 14
   * - one product, rows on the free-running clock
     - none
     - none
     - pass (86 registers)
     - 10
   * - three-layer product
     - none
     - none, or product rows and carry groups
     - 16 of 193 registers
     - 14 to 16
   * - three-layer product, 16-bit residuals
     - none
     - none
     - pass
     - 14
   * - held register with a constant load, five variants
     - none
     - none, or the register
     - pass
     - 9 to 12
   * - stub writer
     - 48 ``lane_pop``
     - none
     - pass (5,242 registers)
     - 66
   * - four-lane drain choice and one product
     - 0, 1 or 4 ``lane_pop``
     - none
     - 16 registers in each
     - 12 to 14
   * - stub writer and one product
     - none
     - none
     - 16 of 5,278 registers
     - 54
   * - stub writer and one product
     - 1 ``lane_pop``
     - none
     - 266 of 5,268 registers
     - 57
   * - stub writer and one product
     - 48 ``lane_pop``
     - none
     - 1,535 of 5,228 registers, 6 outputs
     - 61
   * - stub writer and one product
     - 1 or 48 ``lane_pop``
     - drain registers
     - 16 registers
     - 60
   * - stub writer and one refit pass
     - none
     - none
     - 32 of 6,789 registers
     - 80
   * - stub writer and one refit pass
     - 48 ``lane_pop``
     - none
     - 1,659 of 6,712 registers, 24 outputs
     - 103
   * - stub writer and a product with 16-bit residuals
     - 48 ``lane_pop``
     - none
     - pass (5,430 registers)
     - 76

Not checked
-----------

The databases with clones joined back were built for this diagnosis only (each clone's loads moved to its
register's output, the clone removed), and ``equiv`` was not run on them. The proposed entry was tried with the
``rtl`` check alone, not in a full sign-off, and not on a netlist with a deliberate fault in the writer. The
product rows' constant values come from a simulation of one refit pass and of the 85-register case, not from a
proof. Nothing here changes the design, the flow or the netlist.
