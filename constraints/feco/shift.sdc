# Chitose-SDH revision chitose_sdh-feco, scan shift mode
# The released mode with the reset evidence crossing of the revision.
source constraints/shift.sdc
source constraints/feco/crossings.sdc
