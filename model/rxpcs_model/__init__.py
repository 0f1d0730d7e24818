"""Reference model of okehampton-rxpcs."""
