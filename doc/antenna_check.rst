Strict antenna check
====================

Why
---

The kit's KLayout antenna deck passes a gate as soon as its net reaches a diffusion of more than 0.16 um2, on whatever
metal the net reaches it. During manufacture the charge that the metal collects flows off only through diffusion that
is already joined to the gate on the layers etched so far, so a gate behind a long Metal2 or Metal3 run that meets its
driver only on Metal4 is unprotected while Metal3 is etched. The flow's check (OpenROAD's ``check_antennas``) and the
sign-off's antenna check pass the SRAM's gates too: the SRAM's LEF gives each input a larger gate area than the gates
that the deck finds in the macro's GDS (0.20085 against 0.146 um2), and the deck also counts the Metal2 that each
SRAM pin carries inside the macro (the LEF gives up to 14 um2 a pin). Design review row S11 came from this gap; row
S10 (diodes joined over Metal3 that did not count) is of the same kind.

What runs
---------

``scripts/antenna_strict.py`` writes a copy of the kit's ``antenna.drc`` into the work folder at run time, with four
textual edits, each of which must match exactly once:

- the net-level flag that passes every net with diffusion is never set;
- each layer's ratio (Metal1 to TopMetal2, Via1 to TopVia2) reads the diffusion that the net reaches up to that layer,
  and is zero where that diffusion exceeds 0.16 um2;
- the rule values are read from the kit's own folder.

The cumulative ratios are then judged against the kit's limits without a diode (200 for metal, 20 for vias). The
script runs ``klayout -b`` on a GDS and its top cell and fails with a ``FAIL:`` line and a nonzero exit on any marker,
and when an edit does not match, KLayout fails or times out, or the report is missing, unreadable or lacks the metal
rules. It prints each rule's markers with the gate polygon and the ratio that the rule judged.

``make antenna-strict`` runs it on the final GDS of the partition, on a probe of the partition, and on the final GDS
of the top (which holds the four partitions again). The probe (``scripts/antenna_pin_wires.py``) is the partition's
GDS with a 400 um wire of the top's on every input pin, on the pin's own metal (Metal2 or Metal3), running outward
from the edge. At the top such a wire reaches each input pin, and a gate behind the pin whose diffusion joins the net
only above the wire's metal is unprotected while that metal is etched (Design review, row S12). A gate that the probe
passes is protected against a top wire on any metal at or above the pin's. The partition's own GDS cannot show this;
the probe shows it before the top is built.

The probe marks two gates on run 021's partition, both behind ``rd_req_valid``, at cumulative Metal3 ratios of 773 and
799; the top's GDS of run 021 marked one of them in each partition copy (512 to 760 at Metal4, where the top's wire
ran). On run 022's partition it marks the hold buffers behind ``rd_req_valid`` (794.5) and ``hit_word[24]`` (794.8);
the top's GDS of run 022 marked the second in ``u_part3`` (249.4 at Metal3), where the top's wire runs on Metal3.
Since commit 48ef7aa a diode is fixed beside every input pin at the floorplan and joined to the pin's net after hold
repair. The probe marks no gate on the partitions of runs 023 and 024. On run 023's partition the check and the probe
both marked one a22oi input inside the partition at 200.3, which the flow's check read at 198.3; the ECO now gives a
diode to every gate within 10% of the ratio, and run 024's partition passes. The top's GDS of run 024 marked the
capture pass's hold buffer on ``u_part0``'s ``rd_rsp_data[46]`` (235.4), whose diode the legalizer had put 35 um away;
the ECO now fixes such a diode on the free site nearest to its gate.

``make antenna-strict-bad`` runs the check on generated inputs (``tests/cases/antenna_case.py``). The first has three
gates, each with 30 um2 of Metal1 on a 0.065 um2
gate (``tests/cases/antenna_case.py``): gate A has no diffusion and gate C has one joined only over Metal2, and both
must be flagged, while gate B, whose diffusion joins on Metal1, must pass. The kit's deck as it stands flags gate A
only. The second is a 50 x 40 um block with two input pins on Metal3, each driving a gate, with a diffusion that joins
the first pin's net only over Metal5 and the second's on Metal3: alone it must pass, and with its pin wires the gate
behind the first pin must be flagged and the one behind the second passed. Both targets run in ``make signoff``; the
bad inputs also run in CI.

What it does not do
-------------------

It checks only the antenna rules of the kit's deck, with the kit's limits. The probe's wire stands for the top's wire
only at the pin: it is one straight wire of 400 um on the pin's metal, while the top's wires have their own metals and
lengths, so the probe can mark a gate that the top does not (as ``rd_req_valid`` in run 022), and the top's own GDS
stays the check of the top. It does not replace the sign-off's antenna
check, which stays the sign-off. Its diffusion rule is stricter than the kit's, so a marker is a gate that the kit's deck
passes and that the kit's rules, applied layer by layer, would not.
