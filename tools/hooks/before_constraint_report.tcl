# The constraints' own reading, without the sign-off factors.
set_signoff_aim -off
