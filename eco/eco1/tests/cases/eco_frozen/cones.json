{"registers": {"u_reader.debt": {"status": "new", "instance": "u_reader.debt_reg"},
               "u_reader.rptr": {"status": "changed", "instance": "u_reader.rptr_reg"}}}
