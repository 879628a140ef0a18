from .arbiter import Arbiter, LINE_A, LINE_B
from .decoder import Decoder, Context, record, record_fields
from .frames import channel_frames, frame, message, packets, words
