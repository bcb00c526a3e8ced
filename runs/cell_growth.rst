Cell growth in the layout
=========================

The layout of sign-off run ``signoff_fourth`` (the layout of commit ``0cbd965``) holds 110,400
standard cells, 25% more than the 88,064 that synthesis gave. We counted the difference by kind
with ``scripts/cell_kinds.py``, which compares the routed DEF with the synthesized netlist by
instance name and sorts every added instance by its name and master. An added instance of no
known kind fails the count, and both cases in ``tests/cases/cell_kinds_*`` fail it. The table
is the script's output of::

    make cell_kinds

which runs ``python3 scripts/cell_kinds.py build/synth/splitter.v build/flow/splitter_final.def``.

===================================  ======================================================================  ========
kind                                 most used masters                                                          cells
===================================  ======================================================================  ========
synthesized standard cells                                                                                     88,064
removed buffers                                                                                                -3,627
removed gates                                                                                                    -535
removed inverters                                                                                              -3,846
added clock buffers                  sg13g2_buf_2 1396, sg13g2_buf_8 245, sg13g2_buf_4 91                       1,850
added clock delay buffers            sg13g2_buf_2 10                                                               10
added clock gates                                                                                                   0
added port buffers                   sg13g2_buf_1 216, sg13g2_dlygate4sd2_1 98, sg13g2_dlygate4sd3_1 91           407
added timing repair buffers          sg13g2_buf_1 9315, sg13g2_inv_1 5512, sg13g2_buf_2 1423                   17,589
added slew, load and fanout buffers  sg13g2_buf_1 2619, sg13g2_buf_2 783, sg13g2_buf_4 236                      3,744
added hold and delay cells           sg13g2_buf_1 1561, sg13g2_dlygate4sd3_1 1088, sg13g2_dlygate4sd2_1 232     3,086
added restructured gates             sg13g2_inv_1 101, sg13g2_nor2_1 86, sg13g2_a21oi_1 74                        791
added ties                           sg13g2_tielo 2072, sg13g2_tiehi 788                                        2,860
added antenna diodes                 sg13g2_antennanp 7                                                             7
routed standard cells                                                                                         110,400
fill, not counted                                                                                             171,223
taps, not counted                                                                                                   0
===================================  ======================================================================  ========

Of the synthesized cells 80,056 are kept under their names. 2,235 of them were resized, and all
10,568 registers were swapped to scan flops. The 12 SRAMs are in both and are not counted.

Notes
-----

- Repair is most of the growth. Its 21,333 buffers and inverters replace the 7,473 synthesized
  buffers and inverters that the layout removed, and add 13,860 more.
- The 2 synthesized ties are joined by 2,860 ties that global placement split off, one per SRAM
  constant pin (BIST, bit mask and delay inputs), each named after its SRAM.
- The hold and delay cells (3,086, of which 1,505 are delay gates) exceed the 700 to 1,200 delay
  cells that the specification (section Timing budgets) estimates for the SRAM inputs. The count
  also holds the hold repair of the AXI ports and of the shift mode, and it was not split by
  endpoint.
- The clock trees add 1,860 buffers and no clock gate. The 14 gates are the RTL's.
- The kinds follow the instance names of the flow's steps. A step that names its cells
  differently will fail the count until the script knows it.
