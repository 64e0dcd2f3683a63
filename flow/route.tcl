# REPAIR EFFORT
# Setup repair after global routing works on the worst tenth of the failing endpoints. On a trial of this block,
# repairing every one of 1,596 took over 20 minutes before hold repair had begun.
set ::env(TNS_END_PERCENT) 10
