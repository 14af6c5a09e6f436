Vaduz-PRS
=========

Vaduz-PRS is the PRS de-staggering and combining processor of an LTE/NR
handset modem. It takes the PRS symbols of four receive antennas from the
symbol buffer, removes the Gold-sequence QPSK scrambling from every tone,
rotates each tone by the phasor of the resource's comb-offset phase ramp and
per-repetition Doppler step, and accumulates the symbols of a resource into a
full-band grid of up to 216 PRBs. The finished grid of each antenna is
streamed in subcarrier order to the delay-estimation engine.

The design is built on ASAP7 at 1.41 GHz (709 ps at SS, 0.63 V, 100 C). The
top level, ``vaduz_prs``, holds the register port, the occasion scheduler,
the resource table and record SRAMs, the Gold-sequence and phasor generators
and the memory BIST controller. It broadcasts one set of scrambling bits and
phasors to four copies of the hardened partition ``prs_antenna``
(``u_ant0`` to ``u_ant3``), one per antenna. Each partition has six lanes
and twelve two-port 128x64 SRAM banks that hold the grid, two tones a word.
The design contains 50 SRAMs and about 270,000 placed cells, of which about
60,000 are in each partition.

The interface and partition pages are the reference for the RTL, the
reference model and the testbench. The other pages explain how the design
meets them and how it is implemented, integrated and verified.

The RTL is frozen at commit a4bb66a. From there on the sources under
``rtl/`` change only through a patch in ``eco/`` that make applies to a
copy, so that the frozen design's database can always be rebuilt, and each
such change has its own sign-off configuration with a ``[frozen]`` table.

.. toctree::
   :maxdepth: 2

   interface
   partition
   function
   clocking
   floorplan
   power
   test
   integration
   release
   verification
   design_review
