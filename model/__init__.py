from . import frl, sdi, stream

__all__ = ["frl", "sdi", "stream"]
