# a second round of the repair after routing, on the extracted wires of the first round. The first
# round routes the nets that it changed again, and their new wires can take back the hold that it
# bought, most of all on port inputs (link data at the fast corner, run record 011)
set eco_from 12_1_eco
set eco_to 12_2_eco
source [file dirname [info script]]/eco.tcl
