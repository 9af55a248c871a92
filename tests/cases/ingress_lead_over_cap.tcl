# The beat gates aim 48 ps before the register mean, over the cap.
set ingress_lead 48.0
