Hand-off views of `isolation_unit`, written by `make views` from `build/isolation_unit/6_final.odb`
(finish key 19fd6983f5c7). Do not edit them, run `make views` again.
