# Before global routing

# Add the constraints that hold from here on
source $::env(GOKYO_ROOT)/flow/route.sdc
