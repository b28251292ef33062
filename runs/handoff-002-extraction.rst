Hand-off extraction
===================

Release 3.0's run record lists ECO 1's hand-off Liberty as missing the project's 5 ps
comparison with sign-off at SS: ``scan_out[3]`` 6.9 ps (setup) and 6.0 ps (hold), and
``mask_opnd_data1[7]`` 5.1 ps, so that ``make handoff-eco1`` failed. This run found the
cause and changed how the hand-off parasitics are made.

Cause
-----

In the comparison at SS every output port's model slack was below sign-off's for setup
and above it for hold, by about the same amount at each port (6.9 and 6.0 ps at
``scan_out[3]``; 2.0 and 0.9 ps at ``replay[2]``; 0.0 and 0.4 ps at ``opnd_data5[400]``),
falling from SS to TT to FF. Ports with the same reference register differed, so the
reference was not the cause; the models' arrivals were late. The models were written from
the flow's own SPEF of the final top, which the router extracts with the kit's rules.
Sign-off extracts the same layout with OpenROAD's extractor, the same rules file and the
platform's via resistances. Over the 4,816 nets of ECO 1's top above 0.5 fF, the router's
total capacitance was a median 1.093 times sign-off's (mean 1.094, tenth percentile 1.002,
ninetieth 1.189); the net of ``scan_out[3]`` had 1.159 fF against 1.063 fF.

A model of the slow corner written by the same script from sign-off's own SS extraction
read every compared port within 1.7 ps of sign-off at SS (``scan_out[3]`` setup -0.8 ps,
hold -0.3 ps; ``mask_opnd_data1[7]`` -0.4 and 0.2 ps).

Change
------

``flow/handoff_parasitics.tcl`` now runs in ``openroad``, not in the router: it reads the
kit's LEFs and the level's final DEF, gives each cut layer the resistance that the
platform's ``setRC.tcl`` states for the timer, and extracts with the kit's rules. Its SPEF
of ECO 1's top equals sign-off's net for net (4,816 nets, every ratio 1.000) and takes 5 s.
The hand-off SPEF of both levels come from it, and the top's Liberty models, hand-off
constraints and reference registers are timed on the top's hand-off SPEF
(``mk/handoff.mk``). The rules hold one model, so the slow corner's extraction serves all
three corners. The layouts and the flow's own extraction, which its repairs read, are
unchanged.

Results
-------

=================================  =========================  ==========================
Hand-off views against sign-off    Router's extraction        OpenROAD's extraction
(largest difference of any port,   (release 3.0)
corner and check)
=================================  =========================  ==========================
ECO 1's top (``make handoff-eco1``) 6.9 ps, FAIL                1.8 ps, PASS
Second top base (``make            4.2 ps, PASS                0.8 ps, PASS
handoff-b2``)
=================================  =========================  ==========================

Both runs also passed every read-back check of the views (LEF, GDS, netlists and
parasitics in each mode and corner, reference registers, Liberty in the socket, chains).
The third base's views are in the run record Third base repair.
