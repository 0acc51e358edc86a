# Repair after global routing takes the worst tenth of the failing endpoints, which bounds its time. The routed ECO
# takes what is left, on extracted parasitics.
set ::env(TNS_END_PERCENT) 10
