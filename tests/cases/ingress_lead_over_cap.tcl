# The beat gates aim 48 ps before the register mean, over the cap, and may take feeds up to 60 ps
# early, so that only the stage's check of the leads stands between them and the layout.
set ingress_lead 48.0
set ingress_floor_lead 60.0
