# limits of the clock report, by level, in ps
# spread: largest distance of a register's arrival from the mean at either corner, 5% of the
# period as sign-off allows at the port registers. insertion: the mean at the slow corner, the
# budget that the integration notes give. balance: the mean of the hardened blocks' registers
# less the mean of the top's own, at either corner.
set clock_limits {
    msc_slice {spread 35 insertion 300}
    phoebe_msc {spread 35 insertion 600 balance 30}
}
