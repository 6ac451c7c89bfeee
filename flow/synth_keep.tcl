# the detector's flag as the blend reads it stays a net of its own, so that a
# metal-only change can take it over
select -assert-count 1 {cup_detect*/w:read_flag}
setattr -set keep 1 {cup_detect*/w:read_flag}
