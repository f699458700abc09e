# PIN SLOTS
# Tracks on a lane's south edge that no stepping A net takes, kept for the
# inputs of later steppings: name, layer and the track's distance from the
# lane's west edge in um. Four lie among the configuration pins and two
# beside the tracker link, all on M3 tracks clear of the M5 strap pairs.
set lane_pin_slots {
  cfg0     M3 22.005
  cfg1     M3 26.505
  tracker0 M3 28.521
  tracker1 M3 31.509
  cfg2     M3 32.985
  cfg3     M3 37.989
}
