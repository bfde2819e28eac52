# Revision B1 with the seeded mask set by the ungated orbit_we (design review DR-10): a kick turn seeds
s/else if (average_we && output_ctl\[`CTL_FIRST\])/else if (orbit_we \&\& output_ctl[`CTL_FIRST])/
