======================================================
R08 Top placement with a registered block_id
======================================================

Run: ``make LEVEL=phv_top place NUM_THREADS=8`` on the tile of R06,
after the RTL change of commit "Register block_id in the ingress".
Figures rest on the tile abstract and the SRAM's typical view, so each
is an estimate.

In R07, 36 of 37 violating endpoints started at the ``block_id[2]``
input. ``block_id`` is tied at integration, but as a pin it carries a
control port's 30% input budget, which ran through the configuration
decoder into the scheduler in the same cycle. The ingress now registers
it, which no port can see because it is static. The bench passes all
nine runs.

============================== =============== ===============
Figure                         R07             R08
============================== =============== ===============
Cells after synthesis          21,557          21,560
Cells after placement          38,045          38,057
Setup WNS (SS)                 -250.1 ps       -37.8 ps
Setup TNS (SS)                 -7,481 ps       -162.5 ps
Hold WNS                       -9.9 ps         -9.9 ps
SLVT share of cells            3.2%            3.3%
============================== =============== ===============

The worst path is now ``u_ingress.data_q[9]`` through the command and
block decode and ``type_write`` into ``u_scheduler.window_count_q[4]``
(-37.8 ps), because the scheduler's region lies under tiles 3 and 4,
about 450 um from the ingress column. Moving that region to the west
end of the south strip, or registering ``type_write`` with the window
timing kept, is the next change. Hold, clock trees and routing are not
checked.
