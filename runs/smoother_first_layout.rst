First layout of the smoother behind the input
=============================================

The RTL of commit d6244be, in which the smoother runs behind the input on its own enable
(specification, section Smoother and drain), was taken through the unchanged flow of release
1.0.1, with the frozen outline and the same macro placement. Synthesis gave 31,573 cells against
29,178 for release 1.0.1. The new cells are the smoother's frame records, row starts, counters and
release counts, the capture and hold registers of both ports of each state line memory, the
write register and the read plan at C9. The whole flow from synthesis to the ECO's GDS took about
ten minutes on eight threads.

Placement
---------

Detailed placement met setup with 1.43 ns on ideal clocks, against 1.31 ns for release 1.0.1.
The worst paths are the macro reads of before, and the new ones come next: port B of
``u_st_line1`` into its capture register, and the input permission into the skids' TREADY
registers, which now depends on ``advance`` through the smoother's work count.

.. code-block:: text

   u_matcher.capture_a0[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.37    7.94    1.43 (MET)
   u_profile.capture0[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.37    7.94    1.43 (MET)
   u_matcher.capture_b1[30]$_DFF_P_/D (sg13g2_sdfrbpq_2)    9.37    7.92    1.45 (MET)
   u_smoother.g_port[3].capture[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.37    7.92    1.45 (MET)
   u_ref_skid.s_ready$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.33    7.82    1.51 (MET)
   u_raw_skid.s_ready$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    9.34    7.82    1.52 (MET)

No report showed that the new port schedule needs a change of the macro placement: the state line
memories' reads keep 1.45 ns and more, and global routing found no congestion near them.

Routing
-------

Global routing started with 4,019 tracks of overflow and cleared it in its fifth extra pass. The
layers are 13.9% used and the tightest area is at 84% of what detailed routing can fill. Detailed
routing found 303 violations in its first pass and none after the sixth. At the end of routing
setup slack was +1.72 ns, from ``u_st_line1`` A_DOUT[31] into the smoother's capture register of
port A, and hold +0.027 ns at the fast corner, from the new write register into ``u_st_line1``
B_DIN.

ECO
---

With the ECO's hold margin of 0.03 ns, the functional round put in 122 hold buffers and the shift
round 3, and sign-off's slack check on the result (``--only slack,electrical``) passed with
+1.719 ns setup and +0.0645 ns hold. The thinnest hold paths all end on SRAM inputs, and those into
the state line memories come from the registers that the new smoother puts beside their pins.

.. code-block:: text

   0.0645 u_matcher.write_data[5]$_DFFE_PP0P_ u_row_prof.u_macro
   0.0699 u_smoother.write_word[9]$_DFF_P_ u_st_line0.u_macro
   0.0711 u_smoother.write_word[20]$_DFF_P_ u_st_line0.u_macro
   0.0715 u_smoother.write_word[8]$_DFF_P_ u_st_line0.u_macro
   0.0721 u_smoother.plan_a_c9[7]$_DFF_P_ u_st_line0.u_macro

On the worst address path the register's clock arrives 0.065 ns after the macro's, its output
takes 0.19 ns, and the macro asks for 0.313 ns of hold at the fast corner, so the path needs a delay
cell whatever the placement. The margin of 0.03 ns left every such path just above it. The ECO
margin is now the flow's own 0.1 ns (``flow/config.mk``), which the SRAM inputs of this kit need.

================================  ===================  ===================
Figure                            ECO margin 0.03 ns   ECO margin 0.1 ns
================================  ===================  ===================
Setup slack (sign-off)            +1.719 ns            +1.717 ns
Hold slack (sign-off, fast)       +0.0645 ns           +0.123 ns
Worst hold into a state macro     +0.070 ns            +0.130 ns
Hold buffers, functional round    122                  899
Hold buffers, shift round         3                    57
================================  ===================  ===================

Not checked here: the whole sign-off, which follows in the release run (run record Release 1.1),
and the testbench on this layout's netlist.
