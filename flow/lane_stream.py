# Copies the merged GDS without its time stamps, so that a rebuild of an
# unchanged layout gives the same file. Sign-off keys the lane's own run to
# that file's contents, and the top's check of its levels looks it up so.
import os

import pya

layout = pya.Layout()
layout.read(os.environ["STREAM_IN"])
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["STREAM_OUT"], options)
