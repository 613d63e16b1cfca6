# a copy that ends inside its components, as a write that stopped early would leave it
/^END COMPONENTS/,$d
