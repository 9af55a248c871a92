/^set [a-z_]+ \[get_pins /d
s/ -reference_pin \$[a-z_]+//
