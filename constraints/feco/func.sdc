# Chitose-SDH revision chitose_sdh-feco, functional mode
# The released mode with the reset evidence crossing of the revision.
source constraints/func.sdc
source constraints/feco/crossings.sdc
