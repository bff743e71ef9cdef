# Hook sourced by the top's floorplan stage, once the design is linked.
#
# laypnr's repair also buffers nets against crosstalk from their neighbours,
# which no limit of the specification asks for. At the top it does so even
# without a sign-off aim, for resets, the partitions' inputs and every wire
# over a hardened partition: a first routed top took about 12,000 such buffers
# in the channels and the centre column, and global routing overflowed there.
# The setting is kept in the database, so every later stage sees it.
set_signoff_parts -noise_cures 0
