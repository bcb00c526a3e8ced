Cell growth in the layout
=========================

The final rev A layout of sign-off run ``signoff_fifth`` (the layout of commit ``2c2bad0``) holds
111,014 standard cells, 26% more than the 88,064 that synthesis gave. We counted the difference by kind
with ``scripts/cell_kinds.py``, which compares the routed DEF with the synthesized netlist by
instance name and sorts every added instance by its name and master. An added instance of no
known kind fails the count, and both cases in ``tests/cases/cell_kinds_*`` fail it. The table
is the script's output of::

    make cell_kinds

which runs ``python3 scripts/cell_kinds.py build/synth/splitter.v build/flow/splitter_final.def``.

=========================================  =====================================================================  ========
kind                                       most used masters                                                         cells
=========================================  =====================================================================  ========
synthesized standard cells                                                                                          88,064
removed buffers                                                                                                     -3,627
removed gates                                                                                                         -560
removed inverters                                                                                                   -3,915
added clock buffers                        sg13g2_buf_2 1266, sg13g2_buf_8 273, sg13g2_buf_4 133                     1,826
added clock delay buffers                  sg13g2_buf_2 11                                                              11
added clock gates                                                                                                        0
added port buffers                         sg13g2_buf_1 309, sg13g2_dlygate4sd2_1 71, sg13g2_dlygate4sd3_1 22          407
added timing repair buffers                sg13g2_buf_1 9453, sg13g2_inv_1 5606, sg13g2_buf_2 1315                  17,688
added slew, load, fanout and wire buffers  sg13g2_buf_1 2556, sg13g2_buf_2 783, sg13g2_buf_4 206                     3,657
added hold and delay cells                 sg13g2_buf_1 2266, sg13g2_dlygate4sd3_1 993, sg13g2_dlygate4sd2_1 297     3,723
added restructured gates                   sg13g2_inv_1 123, sg13g2_nand2_1 101, sg13g2_a21oi_1 88                     873
added ties                                 sg13g2_tielo 2072, sg13g2_tiehi 788                                       2,860
added antenna diodes                       sg13g2_antennanp 7                                                            7
routed standard cells                                                                                              111,014
fill, not counted                                                                                                  173,257
taps, not counted                                                                                                        0
=========================================  =====================================================================  ========

Of the synthesized cells 79,962 are kept under their names. 1,952 of them were resized, and all
10,568 registers were swapped to scan flops. The 12 SRAMs are in both and are not counted.

Notes
-----

- Repair is most of the growth. Its 21,345 buffers and inverters replace the 7,542 synthesized
  buffers and inverters that the layout removed, and add 13,803 more. The repair of long wires
  (``wire*``) is counted with slew, load and fanout.
- The 2 synthesized ties are joined by 2,860 ties that global placement split off, one per SRAM
  constant pin (BIST, bit mask and delay inputs), each named after its SRAM.
- The hold and delay cells (3,723, of which 1,418 are delay gates) exceed the 700 to 1,200 delay
  cells that the specification (section Timing budgets) estimates for the SRAM inputs. The count
  also holds the hold repair of the AXI ports and of the shift mode, and it was not split by
  endpoint.
- The clock trees add 1,837 buffers and no clock gate. The 14 gates are the RTL's.
- The kinds follow the instance names of the flow's steps. A step that names its cells
  differently will fail the count until the script knows it.

The layout of ``signoff_fourth`` (commit ``0cbd965``) had 110,400 cells: 3,086 hold and delay
cells and 1,860 clock buffers. The final layout, with its wider west zone and lower placement
routing target, has 637 more hold and delay cells, which were not split by endpoint either.
