RTL freeze
==========

The RTL is frozen at commit 40a5466: ``rtl/`` and ``models/`` are as that commit left them.
Freeze follows the first full pass, in which both levels went through a whole sign-off run on
the present outlines (``build/signoff/dbf_tile.full3``, ``build/signoff/dbf_top.full1`` to
``full3``) and every script of our own ran from make. No report, review or failing test of that
pass asked for an RTL change: the misses were in the constraints, the sign-off configuration,
the clock tree, the power grid and the GDS merge.

From here an RTL change needs a reason from a report, a review or a failing test, and its run
record names it.

Carried past freeze
-------------------

- Each tile holds 208 registers whose data input is tied low (the low bits of carry-save
  products, kept from synthesis by the register policy), 2,496 over the twelve tiles. They
  hold a constant in function, so the tile's timing views and the flat timing hold their
  outputs, as sign-off does. Taking them out is an RTL change and was not made.
- Two mutants survive because no port shows them (survivor 91, a reset of an SRAM read enable
  whose extra read no output uses, and the tile's survivor 98, its swap flags in a tile reset
  shorter than any that the top gives). Both are listed in the README.
