# Hook of the top's route stage, sourced ahead of the timing repair at global route. At laypnr's
# normal effort that repair took back the rounds that remove the buffers added by the design
# repair, and the replay engine's select paths kept a miss of about 100 ps (top_13_a). At high
# effort it ran the rounds through and met timing at global route.
set_effort high
