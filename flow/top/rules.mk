# Rules of the top level.
