# The cap drops to 20 ps under the aim of 35 ps, and the gates may take feeds up to 60 ps early, so
# that only the stage's check of the leads stands between the branch and the layout.
set ingress_lead_limit 20.0
set ingress_floor_lead 60.0
