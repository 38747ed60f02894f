.. ===========================================================================
.. README.rst : changes of later revisions, applied to copies by make
.. ===========================================================================

==================
Revision patches
==================

Revision A (clk at 1.0 GHz) is built from the RTL, constraints and scripts
of the repository as they stand. A later revision leaves them unchanged:
its changes to them stand here as patches, which make applies to copies in
``build/``, and its layout changes are an ECO script on revision A's routed
database.

``revb/clock_period.patch``
   Revision B, clk at 1.05 GHz: the functional constraints of the bank and
   of the top get a clk period of 952 ps. Every port budget is a share of
   that period, so the I/O shares stay those of revision A. The register
   port's clock and the scan shift mode are unchanged. The RTL and the
   testbench are unchanged.

``tools/revb.mk`` applies the patch (``make revb-constraints``) and runs the
ECO of each level; ``signoff/occ_bank_revb.toml`` and
``signoff/occ_validator_revb.toml`` sign revision B off.
